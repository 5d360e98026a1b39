# spare groups of the top, with the procs of flow/common/spares.tcl; the channel boxes come from
# channel_density.tcl
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] channel_density.tcl]

# boxes kept free of groups: the particle output register region, where the ECO puts its port
# buffers, and the M4 band of the ECO's moved nets, as eco_tracks.tcl lays it
proc engine_spare_keepouts {block} {
    set die [$block getDieArea]
    set width [spare_microns [$die dx]]
    lassign [setting PP_REGISTER_REGION {24.0 36.0}] region_width region_height
    set layer [[ord::get_db_tech] findLayer [setting ECO_TRACK_LAYER M4]]
    set band [expr {[setting ECO_PIN_TRACKS 66] * [spare_microns [$layer getPitch]]}]
    dict create \
        pp_output [list [expr {$width - $region_width}] 0 $width $region_height] \
        eco_tracks [list [expr {$width / 2}] 1.0 [expr {$width - 1.0}] [expr {1.0 + $band}]]
}

# the strips and channels that hold top logic, each less the halo that the rows keep from the
# walkers; the south channel stops short of the particle output region, and the east strip is
# planned over its whole height so that its lowest group comes to stand just above that region
proc engine_spare_regions {block} {
    set halo [setting MACRO_HALO 2.0]
    set keepouts [engine_spare_keepouts $block]
    lassign [dict get $keepouts pp_output] pp_x0 pp_y0 pp_x1 pp_y1
    set bounds {}
    dict for {channel figure} [channel_densities $block] { dict set bounds $channel [lindex $figure 0] }

    lassign [dict get $bounds west_strip] x0 y0 x1 y1
    set regions [dict create west_strip [list [list $x0 $y0 [expr {$x1 - $halo}] $y1]]]
    lassign [dict get $bounds east_strip] x0 y0 x1 y1
    dict set regions east_strip [list [list [expr {$x0 + $halo}] $y0 $x1 $y1]]
    lassign [dict get $bounds north] x0 y0 x1 y1
    dict set regions north [list [list $x0 [expr {$y0 + $halo}] $x1 $y1]]
    lassign [dict get $bounds center] x0 y0 x1 y1
    dict set regions center [list [list $x0 [expr {$y0 + $halo}] $x1 [expr {$y1 - $halo}]]]
    lassign [dict get $bounds south] x0 y0 x1 y1
    dict set regions south [list [list $x0 $y0 [expr {min($x1, $pp_x0)}] [expr {$y1 - $halo}]]]
    return $regions
}

# a planned run in the particle output region moves to the first row above it; one that still
# overlaps a keepout stops the stage
proc engine_spare_site_clear {block site} {
    lassign $site region left right y
    set row_height [spare_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set keepouts [engine_spare_keepouts $block]
    lassign [dict get $keepouts pp_output] x0 y0 x1 y1
    if {$right > $x0 && $left < $x1 && $y < $y1} {
        set y [expr {(ceil($y1 / $row_height + 1e-6) + 0.5) * $row_height}]
        puts [format "spares: site in %s moved above the particle output region, to %.2f um" $region $y]
    }
    set bottom [expr {floor($y / $row_height) * $row_height}]
    dict for {name box} $keepouts {
        lassign $box x0 y0 x1 y1
        if {$right > $x0 && $left < $x1 && $bottom + $row_height > $y0 && $bottom < $y1} {
            error "spare site in $region at $left to $right um, y $y um, overlaps the $name keepout"
        }
    }
    list $region $left $right $y
}

# scan links between two clk flops of one chain, each as its two flops; the stitch runs every
# chain through its clk flops first, so only these links lie inside the clk part of a chain
proc engine_spare_links {block} {
    set fabric {}
    foreach cell [all_registers -clock hclk] { dict set fabric [[sta::sta_to_db_inst $cell] getName] 1 }
    set links {}
    foreach inst [$block getInsts] {
        if {![spare_is_flop [$inst getMaster]] || [string match spare_* [$inst getName]]} continue
        if {[dict exists $fabric [$inst getName]]} continue
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set previous [$driver getInst]
        if {![spare_is_flop [$previous getMaster]] || [string match spare_* [$previous getName]]} continue
        if {[dict exists $fabric [$previous getName]]} continue
        lappend links [list $previous $inst]
    }
    return $links
}

# each spare flop goes into the clk link where it adds the least wire, one spare a link; the
# earlier flop's output feeds its SI and its QN feeds the later flop's SI
proc engine_spare_splice {block flops} {
    set links [engine_spare_links $block]
    if {[llength $links] < [llength $flops]} { error "[llength $links] clk scan links for [llength $flops] spare flops" }
    set taken {}
    foreach flop $flops {
        set best -1
        set cost 0
        set index 0
        foreach link $links {
            if {![dict exists $taken $index]} {
                lassign $link previous next
                set added [expr {[spare_distance $previous $flop] + [spare_distance $flop $next] - [spare_distance $previous $next]}]
                if {$best < 0 || $added < $cost} {
                    set best $index
                    set cost $added
                }
            }
            incr index
        }
        dict set taken $best 1
        lassign [lindex $links $best] previous next
        set net [[$next findITerm SI] getNet]
        set output [odb::dbNet_create $block [$flop getName]_scan]
        [$flop findITerm SI] connect $net
        [$flop findITerm QN] connect $output
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect $output
        puts [format "spares: %s between %s and %s, %.1f um of link added" [$flop getName] [$previous getName] \
            [$next getName] [spare_microns $cost]]
    }
}

# every group of the plan, then the flops into the chains
proc engine_place_spares {block} {
    set plan [spare_plan [engine_spare_regions $block] [setting SPARE_REACH 30] [setting SPARE_MARGIN 8] [setting SPARE_SPAN 16]]
    set masters [spare_group_masters [setting SPARE_MIX] [setting SPARE_FLAVOUR R] [setting SPARE_TIE_LOADS 40]]
    set clock_net [[$block findBTerm clk] getNet]
    set enable_net [spare_port_net $block scan_en]
    set group 0
    set counts {}
    foreach site $plan {
        lassign [engine_spare_site_clear $block $site] region left right y
        spare_group $block [incr group] $region $left $right $y $masters $clock_net $enable_net
        dict incr counts $region
        puts [format "spares: group %d in %s, %.2f to %.2f um at %.2f um" $group $region $left $right $y]
    }
    engine_spare_splice $block [spare_flops $block]
    dict for {region count} $counts { puts "spares: $region $count groups" }
    puts [format "spares: %d groups of %d cells, %.1f um2" $group [llength $masters] [expr {$group * [spare_group_area $masters]}]]
}

# a spare flop's clock leaf must reach the clk port through buffers and inverters alone, with an
# even count of inverters
proc engine_spare_clock_path {flop} {
    set port_net [[[ord::get_db_block] findBTerm clk] getNet]
    set net [[$flop findITerm CLK] getNet]
    set stages 0
    set inverters 0
    while {$net ne $port_net} {
        if {$net eq "NULL"} { return "[$flop getName] has no clock net" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "[$net getName] has no driver and is not the clk port's net" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} { return "[$net getName] is driven by [$inst getName] ($master)" }
        if {[string match INV* $master]} { incr inverters }
        set net [[$inst findITerm A] getNet]
        if {[incr stages] > 64} { return "[$flop getName] has no path to clk within 64 stages" }
    }
    if {$inverters % 2} { return "[$flop getName] sees clk inverted" }
    return ""
}

