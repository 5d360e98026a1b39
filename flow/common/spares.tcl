proc spare_microns {dbu} { ord::dbu_to_microns $dbu }
proc spare_dbu {microns} { ord::microns_to_dbu $microns }

# masters of one group from a list of master:count, in the flavour given, with as many tie
# cells of each level as its inputs need, in the middle of the run
proc spare_group_masters {mix flavour tie_loads} {
    set masters {}
    set high 0
    set low 0
    foreach entry $mix {
        lassign [split $entry :] kind count
        set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} { error "spare mix names no cell of the kit: $kind" }
        for {set index 0} {$index < $count} {incr index} {
            lappend masters $master
            foreach {level inputs} [spare_tied_inputs $master] {
                if {$level} { incr high [llength $inputs] } else { incr low [llength $inputs] }
            }
        }
    }
    set ties {}
    foreach {kind loads} [list TIEHIx1 $high TIELOx1 $low] {
        set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$flavour]
        for {set index 0} {$index < max(1, ceil(double($loads) / $tie_loads))} {incr index} { lappend ties $master }
    }
    linsert $masters [expr {[llength $masters] / 2}] {*}$ties
}

proc spare_is_flop {master} { string match SDF* [$master getName] }
proc spare_is_tie {master} { string match TIE* [$master getName] }

# inputs of a spare by tie level: OR, NOR and OAI inputs high, all others low, so that both
# tie cells of a group carry loads; a flop ties only D
proc spare_tied_inputs {master} {
    set high {}
    set low {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        set pin [$mterm getName]
        if {[spare_is_flop $master] && $pin ne "D"} continue
        if {[regexp {^(OR|NOR|OAI)} [$master getName]]} { lappend high $pin } else { lappend low $pin }
    }
    list 1 $high 0 $low
}

proc spare_group_area {masters} {
    set area 0.0
    foreach master $masters {
        set area [expr {$area + [spare_microns [$master getWidth]] * [spare_microns [$master getHeight]]}]
    }
    return $area
}

# regions of a macro row along the bottom of the core: the band above the row, a channel in
# every gap wide enough for rows, and the strip above a shorter macro joined to the gap beside
# it as a column; each region is a list of boxes in microns, halos left out
proc spare_row_regions {macro_boxes core halo} {
    lassign $core core_x0 core_y0 core_x1 core_y1
    set boxes [lsort -real -index 0 $macro_boxes]
    set row_top [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    set regions [list band [list [list $core_x0 $row_top $core_x1 $core_y1]]]
    set channel 0
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        set x0 [expr {[lindex $left 2] + $halo}]
        set x1 [expr {[lindex $right 0] - $halo}]
        if {$x1 <= $x0} continue
        incr channel
        set shapes [list [list $x0 $core_y0 $x1 $row_top]]
        set name channel_$channel
        foreach box [list $left $right] {
            if {[lindex $box 3] >= $row_top - 1e-6} continue
            lappend shapes [list [expr {max($core_x0, [lindex $box 0] - $halo)}] [expr {[lindex $box 3] + $halo}] \
                [expr {min($core_x1, [lindex $box 2] + $halo)}] $row_top]
            set name column_$channel
        }
        lappend regions $name $shapes
    }
    return $regions
}

proc spare_macro_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { spare_microns $value }]
    }
    return $boxes
}

proc spare_core {block} {
    set core [$block getCoreArea]
    lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { spare_microns $value }
}

# group sites of a region: rows of groups, each a run of cells along a row of the given span.
# The first count comes from the region's box, cut into nx by ny cells whose worst point lies
# (w/nx - span)/2 + h/(2 ny) from its site; the rows are then moved one row pair at a time to
# lower the worst distance over points of the region's edges and inside, and the cheaper of a
# column or a row is added while that exceeds the reach less the margin
proc spare_plan {regions reach margin span} {
    set sites {}
    set budget [expr {$reach - $margin}]
    dict for {name shapes} $regions {
        lassign [spare_bounds $shapes] x0 y0 x1 y1
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        set best ""
        for {set nx 1} {$nx <= 64} {incr nx} {
            set across [expr {max(0.0, ($width / $nx - $span) / 2.0)}]
            if {$across >= $budget} continue
            set ny [expr {max(1, int(ceil($height / (2.0 * ($budget - $across)) - 1e-9)))}]
            if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} { set best [list $nx $ny] }
        }
        if {$best eq ""} { error "no spare group reaches across region $name" }
        lassign $best nx ny
        set points [spare_points $shapes]
        while {1} {
            set rows {}
            for {set j 0} {$j < $ny} {incr j} { lappend rows [expr {$y0 + ($j + 0.5) * $height / $ny}] }
            set worst [spare_worst $shapes $points $rows $nx $x0 $width $span]
            for {set pass 0} {$pass < 3} {incr pass} {
                for {set j 0} {$j < $ny} {incr j} {
                    set low [expr {$j ? [lindex $rows [expr {$j - 1}]] : $y0}]
                    set high [expr {$j < $ny - 1 ? [lindex $rows [expr {$j + 1}]] : $y1}]
                    for {set y [expr {$low + 0.54}]} {$y < $high} {set y [expr {$y + 0.54}]} {
                        set trial [lreplace $rows $j $j $y]
                        set distance [spare_worst $shapes $points $trial $nx $x0 $width $span]
                        if {$distance < $worst - 1e-6} { set rows $trial; set worst $distance }
                    }
                }
            }
            if {$worst <= $budget} break
            if {$nx * $ny >= 64} { error [format "region %s needs more than 64 spare groups, the worst point %.1f um away" $name $worst] }
            if {$width / $nx > $span && ($nx + 1) * $ny <= $nx * ($ny + 1)} { incr nx } else { incr ny }
        }
        foreach y $rows {
            foreach x [spare_columns $nx $x0 $width] {
                lassign [spare_run $shapes $x $y $span] left right
                lappend sites [list $name $left $right $y]
            }
        }
    }
    return $sites
}

proc spare_bounds {shapes} {
    set x0 1e30; set y0 1e30; set x1 -1e30; set y1 -1e30
    foreach shape $shapes {
        lassign $shape a b c d
        set x0 [expr {min($x0, $a)}]; set y0 [expr {min($y0, $b)}]
        set x1 [expr {max($x1, $c)}]; set y1 [expr {max($y1, $d)}]
    }
    list $x0 $y0 $x1 $y1
}

proc spare_columns {nx x0 width} {
    set columns {}
    for {set i 0} {$i < $nx} {incr i} { lappend columns [expr {$x0 + ($i + 0.5) * $width / $nx}] }
    return $columns
}

# points of a region at which a register may lie: a 1 um grid and the edges, rows at 1.08 um
proc spare_points {shapes} {
    set points {}
    foreach shape $shapes {
        lassign $shape a b c d
        set xs {}
        for {set x $a} {$x < $c} {set x [expr {$x + 1.0}]} { lappend xs $x }
        lappend xs $c
        set ys {}
        for {set y $b} {$y < $d} {set y [expr {$y + 1.08}]} { lappend ys $y }
        lappend ys $d
        foreach x $xs { foreach y $ys { lappend points $x $y } }
    }
    return $points
}

# worst distance from a point to its nearest run; a run is counted from the centres of its end
# cells, taken as 0.7 um inside its ends
proc spare_worst {shapes points rows nx x0 width span} {
    set runs {}
    foreach y $rows {
        foreach x [spare_columns $nx $x0 $width] {
            if {[catch {spare_run $shapes $x $y $span} run]} continue
            lassign $run left right
            lappend runs [expr {$left + 0.7}] [expr {$right - 0.7}] $y
        }
    }
    set worst 0.0
    foreach {px py} $points {
        set nearest 1e30
        foreach {left right y} $runs {
            set distance [expr {max(0.0, $left - $px, $px - $right) + abs($py - $y)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} { set worst $nearest }
    }
    return $worst
}

# the part of a row at height y around x, at most span long, that lies inside one shape
proc spare_run {shapes x y span} {
    set run ""
    foreach shape $shapes {
        lassign $shape a b c d
        if {$y < $b || $y > $d} continue
        if {$run eq ""} { set run [list $a $c] } else { set run [list [expr {min([lindex $run 0], $a)}] [expr {max([lindex $run 1], $c)}]] }
    }
    if {$run eq ""} { error "no row of the region at y = $y" }
    lassign $run a c
    set half [expr {min($span, $c - $a) / 2.0}]
    set x [expr {min(max($x, $a + $half), $c - $half)}]
    list [expr {$x - $half}] [expr {$x + $half}]
}

# net behind a port and any single buffers that the flow put on it
proc spare_port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    while {1} {
        set loads [$net getITerms]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# one group on a row run: cells side by side and evenly apart, inputs on the group's own tie
# cells, outputs open; flops on the clock and scan enable nets given
proc spare_group {block group region left right y masters clock_net enable_net} {
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set row_y [expr {[$core yMin] + int(([spare_dbu $y] - [$core yMin]) / $row_height) * $row_height}]

    set width 0
    foreach master $masters { incr width [$master getWidth] }
    set span [expr {[spare_dbu $right] - [spare_dbu $left]}]
    set gap [expr {[llength $masters] > 1 ? max(0, ($span - $width) / ([llength $masters] - 1)) : 0}]
    set x [spare_dbu $left]

    set cells {}
    set index 0
    foreach master $masters {
        set name [format "spare_%02d_%s_%02d" $group $region $index]
        set inst [odb::dbInst_create $block $master $name]
        set snapped [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        $inst setLocation $snapped $row_y
        $inst setPlacementStatus PLACED
        lappend cells $inst
        set x [expr {$x + [$master getWidth] + $gap}]
        incr index
    }

    # tie nets: the inputs of each level are dealt out over the group's own tie cells of that level
    set ties {1 {} 0 {}}
    foreach inst $cells {
        set master [$inst getMaster]
        if {[spare_is_tie $master]} { dict lappend ties [string match TIEHI* [$master getName]] $inst }
    }
    set tie_nets {}
    set loads {1 0 0 0}
    foreach inst $cells {
        set master [$inst getMaster]
        if {[spare_is_tie $master]} continue
        foreach {level pins} [spare_tied_inputs $master] {
            foreach pin $pins {
                set level_ties [dict get $ties $level]
                set tie [lindex $level_ties [expr {[dict get $loads $level] % [llength $level_ties]}]]
                set output [$tie findITerm [expr {$level ? "H" : "L"}]]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block [$tie getName]_net]
                    $output connect $net
                    lappend tie_nets $net
                }
                [$inst findITerm $pin] connect $net
                dict incr loads $level
            }
        }
        if {[spare_is_flop $master]} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $enable_net
        }
    }

    # gates and tie nets are held from now on; flops stay free until the clock tree is built
    set held [lmap inst $cells { if {[spare_is_flop [$inst getMaster]]} continue; $inst getName }]
    set_dont_touch [get_cells $held]
    set_dont_touch [get_nets [lmap net $tie_nets { $net getName }]]
    return $cells
}

proc spare_cells {block} {
    lmap inst [$block getInsts] { if {![string match spare_* [$inst getName]]} continue; set inst }
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_distance {a b} {
    lassign [spare_centre $a] ax ay
    lassign [spare_centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# a spare flop goes into the chain link between two scan flops where it adds the least wire:
# the earlier flop's output feeds its SI, and its QN feeds the later flop's SI
proc spare_splice {block flop} {
    set best ""
    set cost 0
    foreach inst [$block getInsts] {
        if {$inst eq $flop || ![spare_is_flop [$inst getMaster]]} continue
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![spare_is_flop [[$driver getInst] getMaster]]} continue
        set previous [$driver getInst]
        set added [expr {[spare_distance $previous $flop] + [spare_distance $flop $inst] - [spare_distance $previous $inst]}]
        if {$best eq "" || $added < $cost} {
            set best [list $net $inst]
            set cost $added
        }
    }
    if {$best eq ""} { error "no scan link for [$flop getName]" }
    lassign $best net next
    set output [odb::dbNet_create $block [$flop getName]_scan]
    [$flop findITerm SI] connect $net
    [$flop findITerm QN] connect $output
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $output
    return [$next getName]
}

proc spare_flops {block} {
    lmap inst [spare_cells $block] { if {![spare_is_flop [$inst getMaster]]} continue; set inst }
}

proc spare_firm {block} {
    foreach inst [spare_cells $block] { $inst setPlacementStatus FIRM }
}

# a spare is used once its output drives a load or an input leaves its tie net. A tie cell's own
# group and a flop's links (clock, enable, and the chain through any buffers to the next SI) do
# not count
proc spare_state {inst} {
    set master [$inst getMaster]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        set pin [[$term getMTerm] getName]
        if {[$term isOutputSignal]} {
            if {$net eq "NULL"} continue
            if {[spare_is_tie $master]} {
                foreach load [$net getITerms] {
                    if {$load ne $term && ![string match spare_* [[$load getInst] getName]]} { return used }
                }
            } elseif {[spare_is_flop $master]} {
                if {![spare_scan_only $net 0]} { return used }
            } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return used
            }
        } elseif {[$term isInputSignal]} {
            if {[spare_is_flop $master] && $pin ne "D"} continue
            if {$net eq "NULL"} { return used }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![spare_is_tie [[$driver getInst] getMaster]]} { return used }
        }
    }
    return free
}

# whether a net reaches only scan inputs and scan outputs, through buffers
proc spare_scan_only {net depth} {
    if {$depth > 16} { return 0 }
    foreach port [$net getBTerms] {
        if {![string match scan_out* [$port getName]]} { return 0 }
    }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[spare_is_flop $master] && [[$load getMTerm] getName] eq "SI"} continue
        if {![regexp {^(BUF|HB)} [$master getName]]} { return 0 }
        set after [[$load getInst] findITerm Y]
        if {[$after getNet] eq "NULL" || ![spare_scan_only [$after getNet] [expr {$depth + 1}]]} { return 0 }
    }
    return 1
}

proc spare_list {block path} {
    set out [open $path w]
    puts $out "instance,kind,x_um,y_um,region,group,clock_leaf,state"
    set named {}
    foreach inst [spare_cells $block] { dict set named [$inst getName] $inst }
    foreach name [lsort [dict keys $named]] {
        set inst [dict get $named $name]
        if {![regexp {^spare_(\d+)_(.+)_\d+$} [$inst getName] -> group region]} continue
        lassign [spare_centre $inst] x y
        set leaf ""
        if {[spare_is_flop [$inst getMaster]]} { set leaf [[[$inst findITerm CLK] getNet] getName] }
        puts $out [format "%s,%s,%.3f,%.3f,%s,%d,%s,%s" [$inst getName] [[$inst getMaster] getName] \
            [spare_microns $x] [spare_microns $y] $region [scan $group %d] $leaf [spare_state $inst]]
    }
    close $out
}
