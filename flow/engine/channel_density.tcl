# standard-cell area of each channel and strip round the walkers, by the channel that holds each
# cell's center; taps, fill and decap are left out
proc channel_densities {block} {
    set walkers {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend walkers [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    }
    if {[llength $walkers] != 8} { error "expected eight walkers, found [llength $walkers]" }
    set die [$block getDieArea]
    set die_x [ord::dbu_to_microns [$die xMax]]
    set die_y [ord::dbu_to_microns [$die yMax]]
    set xs_min [lsort -real -unique [lmap box $walkers { lindex $box 0 }]]
    set xs_max [lsort -real -unique [lmap box $walkers { lindex $box 2 }]]
    set ys_min [lsort -real -unique [lmap box $walkers { lindex $box 1 }]]
    set ys_max [lsort -real -unique [lmap box $walkers { lindex $box 3 }]]
    if {[llength $xs_min] != 4 || [llength $ys_min] != 2} { error "walkers do not stand in two rows of four" }
    lassign $ys_min bottom_low top_low
    lassign $ys_max bottom_high top_high
    set west [lindex $xs_min 0]
    set east [lindex $xs_max end]

    set channels [dict create \
        west_strip [list 0 0 $west $die_y] \
        east_strip [list $east 0 $die_x $die_y] \
        north [list $west $top_high $east $die_y] \
        center [list $west $bottom_high $east $top_low] \
        south [list $west 0 $east $bottom_low]]
    foreach column {0 1 2} {
        set left [lindex $xs_max $column]
        set right [lindex $xs_min [expr {$column + 1}]]
        dict set channels top_gap_$column [list $left $top_low $right $top_high]
        dict set channels bottom_gap_$column [list $left $bottom_low $right $bottom_high]
    }

    set figures {}
    dict for {channel bounds} $channels { dict set figures $channel [list $bounds 0 0 0.0] }
    set physical [setting PHYSICAL_CELLS "TAPCELL* FILLER* DECAP*"]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        set skip 0
        foreach pattern $physical {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} continue
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict for {channel bounds} $channels {
            lassign $bounds x0 y0 x1 y1
            if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
            lassign [dict get $figures $channel] bounds cells buffers used
            incr cells
            if {[string match "BUF*" $name] || [string match "HB*" $name]} { incr buffers }
            set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            dict set figures $channel [list $bounds $cells $buffers $used]
            break
        }
    }
    return $figures
}

# density of every channel, and the channels over the cap
proc channel_summary {block cap} {
    set text {}
    set over {}
    dict for {channel figure} [channel_densities $block] {
        lassign $figure bounds cells buffers used
        lassign $bounds x0 y0 x1 y1
        set density [expr {$used / (($x1 - $x0) * ($y1 - $y0))}]
        lappend text [format "%s %.3f" $channel $density]
        if {$density > $cap} { lappend over $channel }
    }
    return [list [join $text ", "] $over]
}
