source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
read_stage 5_route {slow fast}
if {[setting LAYOUT_HOOK] ne "" && [file exists [setting LAYOUT_HOOK]]} { source [setting LAYOUT_HOOK] }
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
read_modes {slow fast}

# sign-off reads slews on long routed nets up to 15% above this timer, so the rounds hold a
# tighter limit of their own
if {[setting ECO_MAX_SLEW 0] > 0} { set_max_transition [setting ECO_MAX_SLEW] [current_design] }
hold_list_outputs [setting OUTPUT_HOLD_MARGIN 0]

set block [ord::get_db_block]
set results [setting RESULTS_DIR]
set rules [file join [setting PLATFORM_DIR] rcx_patterns.rules]
proc extracted_slack {rules} {
    set spef [setting RESULTS_DIR]/5_2_eco.spef
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
    list [worst_slack -max] [worst_slack -min]
}
# the modes hold scan_en constant (0 in func, 1 in shift), and the timer gives a constant net no
# slew, so its tree is counted and repaired with the port free; sign-off reads every net's slew
proc scan_enable {free} {
    foreach mode {func shift} value {0 1} {
        set_mode $mode
        if {$free} {
            unset_case_analysis [get_ports scan_en]
        } else {
            set_case_analysis $value [get_ports scan_en]
        }
    }
    set_mode func
}
proc electrical_misses {} {
    scan_enable 1
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    scan_enable 0
    return $misses
}
lassign [extracted_slack $rules] setup hold
puts [format "eco: routed setup %.1f ps, hold %.1f ps, %d slew or load misses" $setup $hold [electrical_misses]]

# the rounds stop once a channel's cells pass the density cap, so that repair cannot crowd a channel
# past what the router clears
source [file join [file dirname [info script]] channel_density.tcl]
set density_cap [setting CHANNEL_DENSITY_CAP 1.0]
puts "channels: routed [lindex [channel_summary $block $density_cap] 0]"

proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] { dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
    return $states
}

# every net on a new, moved or resized cell is routed again; the database goes out before
# extraction, which drops the router's patches
proc route_changes {block before label {extra {}}} {
    set touched {}
    foreach net $extra { dict set touched [$net getName] $net }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc [setting REPORTS_DIR]/eco_drc_$label.rpt \
        -bottom_routing_layer [setting MIN_ROUTING_LAYER M2] -top_routing_layer [setting MAX_ROUTING_LAYER M7]
    filler_placement [setting FILL_CELLS]
    global_connect
    check_placement -verbose
    check_macros
    check_supplies
    stage_done 5_2_eco
    return [dict size $touched]
}

# a flop that repair moved far from its clock leaf after the tree is hung on the nearest leaf of the
# same clock whose buffer the clock reaches within CLOCK_SINK_SKEW of its own leaf's, so that its
# clock pin keeps the leaves' slew (engine_signoff_5 read 60.2 ps at TT on a flop 100 um from its
# leaf, over the limit of 60) and its latency (with any leaf, the flat skew rose to 124.8 ps,
# engine_flat_7); returns the nets that changed
proc leaf_arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} { return "" }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
    return $value
}

proc regroup_clock_sinks {block limit window} {
    set leaves {}
    foreach net [$block getNets] {
        if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend leaves [list $net $root $x $y [leaf_arrival $iterm]]
            }
        }
    }
    set changed {}
    foreach leaf $leaves {
        lassign $leaf net root x y arrival
        if {$arrival eq ""} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![string match "*DF*" [[[$iterm getInst] getMaster] getName]]} continue
            if {[setting SPARES 0] && [[$iterm getInst] isDoNotTouch]} continue
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance <= [ord::microns_to_dbu $limit]} continue
            set best $net
            set best_distance $distance
            foreach other $leaves {
                lassign $other other_net other_root other_x other_y other_arrival
                if {$other_root ne $root || $other_arrival eq "" || abs($other_arrival - $arrival) > $window} continue
                set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
                if {$other_distance < $best_distance} {
                    set best $other_net
                    set best_distance $other_distance
                }
            }
            if {$best eq $net} continue
            puts [format "eco: clock pin %s/%s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
                [[$iterm getMTerm] getName] [$net getName] [ord::dbu_to_microns $distance] [$best getName] \
                [ord::dbu_to_microns $best_distance]]
            $iterm disconnect
            $iterm connect $best
            dict set changed [$net getName] $net
            dict set changed [$best getName] $best
        }
    }
    return [dict values $changed]
}

# sign-off wants a buffer between logic and every port; where placement left the outputs bare,
# they get one here on the routed database, and flops far from their clock leaves move
set written 0
if {![setting PLACE_OUTPUT_BUFFERS 1]} {
    set before [cell_states $block]
    remove_fillers
    global_route -start_incremental
    buffer_ports -outputs -buffer_cell [setting PORT_BUFFER BUFx2_ASAP7_75t_R]
    detailed_placement
    set clock_nets [regroup_clock_sinks $block [setting CLOCK_SINK_REACH 40] [setting CLOCK_SINK_SKEW 10]]
    set count [route_changes $block $before ports $clock_nets]
    set written 1
    lassign [extracted_slack $rules] setup hold
    puts [format "eco: output buffers and %d clock leaves, %d nets rerouted, setup %.1f ps, hold %.1f ps, %d slew or load misses" \
        [llength $clock_nets] $count $setup $hold [electrical_misses]]
}

# rounds of repair on extracted wires; each reroutes only the nets that it touched
set round 0
while {($setup < [setting ECO_SETUP_MARGIN 0] || $hold < 0 || [electrical_misses]) && $round < [setting ECO_ROUNDS 3]} {
    incr round
    set before [cell_states $block]
    remove_fillers
    global_route -start_incremental
    scan_enable 1
    repair_design -slew_margin [setting SLEW_MARGIN 0]
    scan_enable 0
    repair_timing -setup -hold -setup_margin [setting ECO_SETUP_MARGIN 0] -hold_margin [setting ECO_HOLD_MARGIN 2]
    detailed_placement
    set count [route_changes $block $before $round]
    set written 1
    lassign [extracted_slack $rules] setup hold
    puts [format "eco: round %d rerouted %d nets, setup %.1f ps, hold %.1f ps, %d slew or load misses" $round \
        $count $setup $hold [electrical_misses]]
    lassign [channel_summary $block $density_cap] densities over
    puts "channels: round $round $densities"
    if {[llength $over]} {
        puts "eco: round $round leaves [join $over {, }] over the density cap of $density_cap, so the rounds stop"
        break
    }
}

# hold buffers that earlier stages put on paths that now miss setup come out where every path through
# them keeps its hold margin at the fast corner without them, and the rounds' repair runs once more;
# the cell-cell list's outputs kept up to five such buffers a path (110 to 140 ps at SS) with 38 to
# 62 ps of hold in hand in both modes, and the third repair round left -27.8 ps with the crosstalk
# terms, as the second had (run engine_route_29). Output paths with up to ECO_UNBUFFER_PORT_MARGIN of
# slack count too, since this session, with both corners loaded, takes one reference register for the
# port budgets: cc_data[19] passed here and read -0.3 ps at SS alone (engine_route_33).
proc needless_hold_buffers {block setup_margin port_margin hold_margin} {
    set candidates {}
    set path_ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin]
    if {$port_margin > $setup_margin} {
        lappend path_ends {*}[find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000 \
                                  -endpoint_path_count 1 -slack_max $port_margin]
    }
    foreach path_end $path_ends {
        foreach point [$path_end points] {
            if {[regexp {^(hold\d+)/A$} [get_full_name [$point pin]] -> name] && $name ni $candidates} {
                lappend candidates $name
            }
        }
    }
    set removed {}
    set nets {}
    foreach name $candidates {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || ![string match "BUF*" [[$inst getMaster] getName]]} continue
        set input [get_pins -quiet $name/A]
        set output [get_pins -quiet $name/Y]
        set slack [get_property $output slack_min]
        if {![string is double -strict $slack]} continue
        set delay 0.0
        foreach edge {rise fall} {
            set late [get_property $output arrival_min_$edge]
            set early [get_property $input arrival_min_$edge]
            if {[string is double -strict $late] && [string is double -strict $early]} {
                set delay [expr {max($delay, $late - $early)}]
            }
        }
        if {$slack - $delay < $hold_margin} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
        }
        remove_buffers [get_cells $name]
        lappend removed $name
    }
    set left {}
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend left $net }
    }
    return [list $removed $left]
}

set unbuffer_round 0
while {$setup < [setting ECO_SETUP_MARGIN 0] && $unbuffer_round < [setting ECO_UNBUFFER_ROUNDS 0]} {
    incr unbuffer_round
    set label unbuffer$unbuffer_round
    set before [cell_states $block]
    remove_fillers
    global_route -start_incremental
    lassign [needless_hold_buffers $block [setting ECO_SETUP_MARGIN 0] [setting ECO_UNBUFFER_PORT_MARGIN 0] \
                 [setting ECO_UNBUFFER_HOLD_MARGIN 10]] removed nets
    puts [format "eco: %s took out %d hold buffers: %s" $label [llength $removed] [join $removed]]
    if {![llength $removed]} {
        global_route -end_incremental
        break
    }
    scan_enable 1
    repair_design -slew_margin [setting SLEW_MARGIN 0]
    scan_enable 0
    repair_timing -setup -hold -setup_margin [setting ECO_SETUP_MARGIN 0] -hold_margin [setting ECO_HOLD_MARGIN 2]
    detailed_placement
    set count [route_changes $block $before $label $nets]
    set written 1
    lassign [extracted_slack $rules] setup hold
    puts [format "eco: %s rerouted %d nets, setup %.1f ps, hold %.1f ps, %d slew or load misses" $label $count \
        $setup $hold [electrical_misses]]
}

if {!$written} {
    foreach suffix {odb def} {
        file copy -force $results/5_route.$suffix $results/5_2_eco.$suffix
        file mtime $results/5_2_eco.$suffix [clock seconds]
    }
}
if {$setup < [setting ECO_SETUP_MARGIN 0] || $hold < 0 || [electrical_misses]} {
    puts [format "eco: %d rounds leave setup %.1f ps, hold %.1f ps, %d slew or load misses" $round $setup $hold \
        [electrical_misses]]
}
