set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. flow]
source [file join $flow_dir common setup.tcl]
source [file join $flow_dir common checks.tcl]
source [file join $eco_dir port_groups.tcl]

# base database, timed under the ECO revision's constraints
read_db [setting ECO_BASE build/engine]/6_final.odb
read_libraries {slow fast}
read_constraints [setting SDC_FILE]
set_parasitic_model
if {[setting LAYOUT_HOOK] ne "" && [file exists [setting LAYOUT_HOOK]]} { source [setting LAYOUT_HOOK] }
set ::clock_tree_built 1
source [file join $flow_dir engine modes.tcl]
read_modes {slow fast}
hold_list_outputs [setting OUTPUT_HOLD_MARGIN 0]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set results [setting RESULTS_DIR]
set reports [setting REPORTS_DIR $results]
file mkdir $reports
proc microns {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu $microns }

proc physical {inst} {
    foreach pattern [setting PHYSICAL_CELLS] {
        if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
    }
    return 0
}

proc cell_state {inst} { list [$inst getLocation] [[$inst getMaster] getName] }

proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        if {![physical $inst] && ![[$inst getMaster] isBlock]} { dict set states [$inst getName] [cell_state $inst] }
    }
    return $states
}

proc changed_cells {block before} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[physical $inst] || [[$inst getMaster] isBlock]} continue
        if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} { lappend changed $inst }
    }
    return $changed
}

# the database goes out before extraction, which drops the router's patches, and without the
# dont_touch marks that keep repair off the rest of the design
proc route_and_time {label slack_table held} {
    set reports [setting REPORTS_DIR]
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc_$label.rpt \
        -bottom_routing_layer [setting MIN_ROUTING_LAYER M2] -top_routing_layer [setting MAX_ROUTING_LAYER M7]
    set report [open $reports/eco_drc_$label.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    if {$violations} { puts "eco: $label route leaves $violations violations" }
    filler_placement [setting FILL_CELLS]
    global_connect
    check_placement -verbose
    foreach object $held { $object setDoNotTouch 0 }
    stage_done 5_2_eco
    foreach object $held { $object setDoNotTouch 1 }
    set spef [setting RESULTS_DIR]/5_2_eco.spef
    extract_parasitics -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
    report_port_groups $label $slack_table
}

set slack_table [open $reports/eco_ports.txt w]
set spef $results/5_2_eco.spef
extract_parasitics -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
write_spef $spef
read_spef $spef
lassign [report_port_groups base $slack_table] setup hold
puts [format "eco: base, port paths setup %.1f ps, hold %.1f ps" $setup $hold]

# setup slack of the base's endpoints within ECO_INTERNAL_WINDOW of the internal setup margin, so that
# the internal rounds below can tell the misses that the ECO's wiring made from those of the base
proc setup_endpoints {slack_max} {
    set slacks {}
    foreach path [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
    }
    return $slacks
}
set internal_margin [setting ECO_INTERNAL_SETUP_MARGIN 0]
set base_endpoints [setup_endpoints [expr {$internal_margin + [setting ECO_INTERNAL_WINDOW 50]}]]

# the clock tree: every driver of a clock net, and every cell between the clock ports and the registers
set base_cells [cell_states $block]
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { dict set clock_cells [[$pin getInst] getName] 1 }
    }
}
foreach clock [all_clocks] {
    foreach cell [get_fanout -from [get_property $clock sources] -only_cells] {
        set name [get_full_name $cell]
        if {$name eq "" || [get_property $cell is_sequential]} continue
        if {[[[$block findInst $name] getMaster] isBlock]} continue
        dict set clock_cells $name 1
    }
}
set base_pins {}
proc pin_shape {bterm} {
    set box [$bterm getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach bterm [$block getBTerms] { dict set base_pins [$bterm getName] [pin_shape $bterm] }

# repair may change only the combinational cells of the port paths of the ECO and their nets; registers
# keep their clock pins and the clock tree stays as it is
set fill_inputs [get_ports {fill_valid fill_last fill_index* fill_data*}]
set pp_outputs [get_ports {pp_valid pp_data*}]
set pp_ready [get_ports pp_ready]
set repairable {}
foreach cell [concat [get_fanout -from $fill_inputs -only_cells] [get_fanin -to $pp_outputs -only_cells] \
    [get_fanout -from $pp_ready -only_cells]] {
    set name [get_full_name $cell]
    if {$name eq "" || [get_property $cell is_sequential] || [dict exists $clock_cells $name]} continue
    if {[[[$block findInst $name] getMaster] isBlock]} continue
    dict set repairable $name 1
}
set free_nets {}
dict for {name flag} $repairable {
    foreach pin [[$block findInst $name] getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set free_nets [$net getName] 1 }
    }
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $repairable [$inst getName]] || [physical $inst] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
foreach net [$block getNets] {
    if {[dict exists $free_nets [$net getName]] || [$net isSpecial] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}
set eco_endpoints {}
foreach pin [concat [get_fanout -from [concat $fill_inputs $pp_ready] -endpoints_only] $pp_outputs] {
    dict set eco_endpoints [get_full_name $pin] 1
}
puts [format "eco: %d clock cells frozen, %d cells and %d nets on the port paths free for repair, %d objects held" \
    [dict size $clock_cells] [dict size $repairable] [dict size $free_nets] [llength $held]]

# particle-list pins in their order along the east edge, south to north
set moved {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern [setting ECO_PINS] { if {[string match $pattern $name]} { set match 1 } }
    if {!$match} continue
    set box [$bterm getBBox]
    if {[$box xMax] != [$die xMax]} { error "pin $name is not on the east edge" }
    lappend moved [list [$box yMin] $name [$box dx]]
}
set moved [lsort -integer -index 0 $moved]
if {[llength $moved] != [setting ECO_PIN_COUNT 66]} { error "[llength $moved] pins match [setting ECO_PINS]" }

# the free tracks of the south channel were kept by a blockage, which the pins' wires now take
set track_layer [$tech findLayer [setting ECO_TRACK_LAYER M4]]
set lowest_macro [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set lowest_macro [expr {min($lowest_macro, [[$inst getBBox] yMin])}] }
}
set freed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $track_layer || [$box yMax] >= $lowest_macro || [$box xMin] < [$die xMax] / 2} continue
    puts [format "eco: blockage on %s freed, x %.2f to %.2f um, y %.2f to %.2f um" [$track_layer getName] \
        [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
    odb::dbObstruction_destroy $obstruction
    incr freed
}
if {$freed != 1} { error "expected one blockage over the ECO tracks, found $freed" }

remove_fillers
global_route -start_incremental

# pins at the east end of the south edge, on tracks of the pin layer at least ECO_PIN_PITCH apart and clear
# of the supply straps on that layer by two tracks, the first pin of the east edge's order westmost
set pin_layer [$tech findLayer [setting ECO_PIN_LAYER M5]]
set pitch [$pin_layer getPitch]
set half_width [expr {[$pin_layer getWidth] / 2}]
set depth [lindex $moved 0 2]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                if {[$via getBottomLayer] ne $pin_layer && [$via getTopLayer] ne $pin_layer} continue
            } elseif {[$shape getTechLayer] ne $pin_layer} continue
            if {[$shape yMin] > [$die yMin] + $depth + $pitch} continue
            lappend straps [list [expr {[$shape xMin] - 2 * $pitch - $half_width}] [expr {[$shape xMax] + 2 * $pitch + $half_width}]]
        }
    }
}
set east_end [expr {[$die xMax] - [dbu [setting ECO_PIN_CORNER 2.0]]}]
set tracks {}
foreach x [lsort -integer [[$block findTrackGrid $pin_layer] getGridX]] {
    if {$x > $east_end} continue
    set clear 1
    foreach strap $straps {
        if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} { set clear 0 }
    }
    lappend tracks [list $x $clear]
}
set step [expr {max(1, round([dbu [setting ECO_PIN_PITCH 0.48]] / double($pitch)))}]
set chosen {}
set index [expr {[llength $tracks] - 1}]
while {[llength $chosen] < [llength $moved] && $index >= 0} {
    lassign [lindex $tracks $index] x clear
    if {$clear} {
        lappend chosen $x
        incr index -$step
    } else {
        incr index -1
    }
}
set chosen [lsort -integer $chosen]
if {[llength $chosen] < [llength $moved] || [lindex $chosen 0] < [$die xMax] / 2} {
    error "the pins do not fit the eastern half of the south edge"
}
set width [microns [$pin_layer getWidth]]
set length [microns $depth]
foreach entry $moved x $chosen {
    set name [lindex $entry 1]
    place_pin -pin_name $name -layer [$pin_layer getName] -location [list [microns $x] [expr {$length / 2}]] \
        -pin_size [list $width $length]
    set box [[$block findBTerm $name] getBBox]
    if {[$box yMin] != [$die yMin] || [$box xMin] + [$box xMax] != 2 * $x} { error "pin $name did not land on its track at [microns $x] um" }
    set wire [[[$block findBTerm $name] getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "eco: %d pins on %s at the south edge, x %.3f to %.3f um, at least %d tracks apart, %d supply shapes avoided" \
    [llength $moved] [$pin_layer getName] [microns [lindex $chosen 0]] [microns [lindex $chosen end]] $step [llength $straps]]

# with ECO_PIN_BUFFERS at 1 each moved pin's own buffer moves beside the pin, because the base left
# these buffers at the old pins on the east edge, so each moved net ran from the logic in the south-east
# corner up to its buffer and back down to the south edge, where the crosstalk terms took 62 of the
# 77 ps off the shift hold of pp_data[5] at FF (engine_eco_route_9)
set spaced_nets [lmap entry $moved { [$block findBTerm [lindex $entry 1]] getNet }]
if {[setting ECO_PIN_BUFFERS 0]} {
    set before [cell_states $block]
    set bottom [[$block getCoreArea] yMin]
    set spaced_nets {}
    set buffers {}
    set chained 0
    set driver_buffers {}
    set driver_master NULL
    if {[setting ECO_DRIVER_BUFFER] ne ""} {
        set driver_master [[ord::get_db] findMaster [setting ECO_DRIVER_BUFFER]]
        if {$driver_master eq "NULL"} { error "no cell [setting ECO_DRIVER_BUFFER] for ECO_DRIVER_BUFFER" }
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach entry $moved {
        set bterm [$block findBTerm [lindex $entry 1]]
        set net [$bterm getNet]
        set pins [$net getITerms]
        set inst [[lindex $pins 0] getInst]

        # a constant port, off the port paths, keeps its buffer where it is
        if {[$net isDoNotTouch]} {
            lappend spaced_nets $net
            continue
        }
        if {[llength $pins] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
            error "pin [lindex $entry 1] has no buffer of its own"
        }
        set box [$bterm getBBox]
        $inst setLocation [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2}] $bottom
        $inst setPlacementStatus PLACED
        lappend buffers [list $inst $bterm]
        set carried [list $inst]

        # with ECO_PIN_CHAINS at 1 the buffers that feed the port buffer alone move with it, a row apart
        # above the pin, because the base left these hold and repair buffers at the old pins too, so the
        # net ran up the east edge to them and back down; with the terms the port paths then read
        # -266.1 ps after five rounds, and +5.9 ps after two with these buffers moved (engine_eco_try_1)
        if {[setting ECO_PIN_CHAINS 0]} {
            set load $inst
            while 1 {
                set input ""
                foreach pin [$load getITerms] { if {[$pin isInputSignal]} { set input $pin } }
                set feed [$input getNet]
                if {$feed eq "NULL" || [$feed isDoNotTouch] || [llength [$feed getITerms]] != 2 || [llength [$feed getBTerms]]} break
                set driver ""
                foreach pin [$feed getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
                if {$driver eq "" || ![dict exists $repairable [$driver getName]]} break
                if {![string match BUF* [[$driver getMaster] getName]]} break
                $driver setLocation [expr {([$box xMin] + [$box xMax] - [[$driver getMaster] getWidth]) / 2}] \
                    [expr {$bottom + [llength $carried] * $row_height}]
                $driver setPlacementStatus PLACED
                lappend carried $driver
                set load $driver
            }
            incr chained [expr {[llength $carried] - 1}]
        }

        # with ECO_DRIVER_BUFFER set, a logic cell or register that drives the moved chain from more than
        # ECO_DRIVER_REACH um away does so through a new buffer beside itself, because once the chain
        # stands at the pin the long net is the weak cell's own: at 1000 MHz the OAI22x1 ahead of
        # pp_data[10] drove 48 um to its chain, and the crosstalk terms took 136.7 ps on that net alone
        # (engine_1000_eco_route_15)
        if {$driver_master ne "NULL"} {
            set top [lindex $carried end]
            set input ""
            foreach pin [$top getITerms] { if {[$pin isInputSignal]} { set input $pin } }
            set feed [$input getNet]
            set source ""
            if {$feed ne "NULL" && ![$feed isDoNotTouch] && [llength [$feed getITerms]] == 2 && ![llength [$feed getBTerms]]} {
                foreach pin [$feed getITerms] { if {[$pin isOutputSignal]} { set source $pin } }
            }
            if {$source ne ""} {
                set driver [$source getInst]
                lassign [$driver getLocation] driver_x driver_y
                lassign [$top getLocation] top_x top_y
                set reach [expr {abs($driver_x - $top_x) + abs($driver_y - $top_y)}]
                if {![string match BUF* [[$driver getMaster] getName]] && ![dict exists $clock_cells [$driver getName]] \
                        && $reach > [dbu [setting ECO_DRIVER_REACH 20]]} {
                    set name eco_driver_[llength $driver_buffers]
                    set buffer [odb::dbInst_create $block $driver_master $name]
                    set short [odb::dbNet_create $block ${name}_net]
                    $source disconnect
                    $source connect $short
                    [$buffer findITerm A] connect $short
                    [$buffer findITerm Y] connect $feed
                    $buffer setLocation $driver_x $driver_y
                    $buffer setPlacementStatus PLACED
                    lappend driver_buffers [list $name [$driver getName] [microns $reach]]
                }
            }
        }
        foreach moved_inst $carried {
            foreach pin [$moved_inst getITerms] {
                set other [$pin getNet]
                if {$other eq "NULL" || [$other isSpecial] || $other eq $net || $other in $spaced_nets} continue
                lappend spaced_nets $other
                set wire [$other getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[dict get $before $name] ne [cell_state $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set distances [lmap entry $buffers {
        lassign $entry inst bterm
        lassign [$inst getLocation] x y
        expr {abs($x - [[$bterm getBBox] xMin]) + abs($y - [[$bterm getBBox] yMin])}
    }]
    puts [format "eco: %d port buffers moved beside their pins, at most %.2f um away, with %d buffers that feed them" \
        [llength $buffers] [microns [tcl::mathfunc::max {*}$distances]] $chained]
    if {$driver_master ne "NULL"} {
        puts [format "eco: %d drivers of moved chains given a %s beside them" [llength $driver_buffers] [$driver_master getName]]
        foreach entry $driver_buffers { puts [format "eco:   %s after %s, %.1f um from its chain" {*}$entry] }
    }
}

# the moved nets are launched together and run side by side along the south channel, so they are
# routed at double spacing on the tracks that the base keeps for them
create_ndr -name eco_spacing -spacing [list [setting MIN_ROUTING_LAYER M2]:[setting MAX_ROUTING_LAYER M7] *2]
foreach net $spaced_nets {
    assign_ndr -ndr eco_spacing -net [$net getName]
}

proc electrical_misses {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
lassign [route_and_time pins $slack_table $held] setup hold
puts [format "eco: pins moved, port paths setup %.1f ps, hold %.1f ps, %d slew or load misses" $setup $hold \
    [electrical_misses]]

# repair by sizing and buffering on extracted wires; each round legalizes only new and resized cells
# and reroutes only the nets that it touched
set round 0
while {($setup < [setting PORT_SETUP_MARGIN 0] || $hold < 0 || [electrical_misses]) && \
    $round < [setting PORT_REPAIR_ROUNDS 3]} {
    incr round
    set before [cell_states $block]
    remove_fillers
    global_route -start_incremental

    # the moved pins lengthen the particle-list nets, whose slew sign-off reads above this timer's
    repair_design -slew_margin [setting SLEW_MARGIN 0]

    # endpoints off the port paths that miss setup are left out of this session, so that repair works on
    # the ports and does not end at misses that it may not touch; the revision's constraints are unchanged
    set elsewhere {}
    foreach path [find_timing_paths -path_delay max -slack_max [setting PORT_SETUP_MARGIN 0] -group_path_count 100000 \
        -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {![dict exists $eco_endpoints [get_full_name $endpoint]]} { lappend elsewhere $endpoint }
    }
    if {[llength $elsewhere]} { set_false_path -setup -to $elsewhere }
    repair_timing -setup -hold -sequence {size buffer vt_swap} -skip_last_gasp \
        -setup_margin [setting PORT_SETUP_MARGIN 0] -hold_margin [setting PORT_HOLD_MARGIN 2]
    if {[llength $elsewhere]} { unset_path_exceptions -setup -to $elsewhere }
    puts [format "eco: round %d repaired the port paths with %d other endpoints under the setup margin left out" \
        $round [llength $elsewhere]]

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[dict get $before $name] ne [cell_state $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set touched {}
    foreach inst [changed_cells $block $before] {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    lassign [route_and_time repair$round $slack_table $held] setup hold
    puts [format "eco: round %d rerouted %d nets, port paths setup %.1f ps, hold %.1f ps, %d slew or load misses" $round \
        [dict size $touched] $setup $hold [electrical_misses]]
}
# rounds on the internal paths that the ECO's wiring slowed: an endpoint off the port paths that misses
# the internal setup margin, and reads at least ECO_INTERNAL_LOSS below its base slack, frees the
# combinational cells of its worst path and their nets for repair; the port rounds cannot reach such a
# path, and at 850 MHz one from the particle buffer's write pointer to the clock-gate enable of its entry
# 38 read -1.3 ps with the crosstalk terms, whose enable net took 109.3 ps of the terms beside the moved
# nets (engine_eco_route_17)
set internal_round 0
set internal_freed 0
while {$internal_round < [setting ECO_INTERNAL_ROUNDS 0]} {
    set slowed {}
    set path_cells {}
    foreach path [find_timing_paths -path_delay max -slack_max $internal_margin -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[dict exists $eco_endpoints $endpoint]} continue
        set slack [get_property $path slack]
        if {[dict exists $base_endpoints $endpoint] && \
            $slack > [dict get $base_endpoints $endpoint] - [setting ECO_INTERNAL_LOSS 1]} continue
        lappend slowed [format "%s %.1f ps" $endpoint $slack]
        foreach point [$path points] {
            set cell [get_cells -quiet -of_objects [$point pin]]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {[get_property $cell is_sequential] || [dict exists $clock_cells $name]} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [physical $inst]} continue
            dict set path_cells $name $inst
        }
    }
    if {![llength $slowed]} break
    incr internal_round
    puts [format "eco: internal round %d, %d endpoints slowed by the ECO: %s" $internal_round [llength $slowed] \
        [join [lrange $slowed 0 9] {, }]]

    # the path's cells and every net on them leave the held objects
    set freed {}
    dict for {name inst} $path_cells {
        dict set freed $inst 1
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set freed $net 1 }
        }
    }
    set still_held {}
    foreach object $held {
        if {[dict exists $freed $object]} {
            $object setDoNotTouch 0
            incr internal_freed
        } else {
            lappend still_held $object
        }
    }
    set held $still_held

    set before [cell_states $block]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -hold -sequence {size buffer vt_swap} -skip_last_gasp \
        -setup_margin $internal_margin -hold_margin [setting PORT_HOLD_MARGIN 2]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[dict get $before $name] ne [cell_state $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set touched {}
    foreach inst [changed_cells $block $before] {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    lassign [route_and_time internal$internal_round $slack_table $held] setup hold
    puts [format "eco: internal round %d freed %d cells, rerouted %d nets, port paths setup %.1f ps, hold %.1f ps, worst setup %.1f ps, %d slew or load misses" \
        $internal_round [dict size $path_cells] [dict size $touched] $setup $hold [worst_slack -max] [electrical_misses]]
}

close $slack_table
foreach object $held { $object setDoNotTouch 0 }

# what changed against the base
set added 0
set resized 0
set displaced 0
foreach inst [changed_cells $block $base_cells] {
    set name [$inst getName]
    if {[dict exists $clock_cells $name]} { error "clock cell $name was changed" }
    if {![dict exists $base_cells $name]} {
        incr added
    } elseif {[lindex [dict get $base_cells $name] 1] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        incr displaced
    }
}
set removed 0
set cells 0
dict for {name state} $base_cells {
    if {[$block findInst $name] eq "NULL"} {
        if {[dict exists $clock_cells $name]} { error "clock cell $name was removed" }
        incr removed
    }
    incr cells
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact -index 1 $moved $name] >= 0} continue
    if {[dict get $base_pins $name] ne [pin_shape $bterm]} { error "pin $name moved" }
}
set changes [expr {$added + $resized + $displaced + $removed}]
set limit [expr {[setting ECO_CHANGE_LIMIT 3.0] / 100.0 * $cells}]

set figures [open $reports/eco_figures.txt w]
puts $figures "base_cells $cells"
puts $figures "cells_added $added"
puts $figures "cells_resized $resized"
puts $figures "cells_moved $displaced"
puts $figures "cells_removed $removed"
puts $figures [format "cells_changed %d %.2f%% limit %d" $changes [expr {100.0 * $changes / $cells}] [expr {int($limit)}]]
puts $figures "clock_cells_unchanged [dict size $clock_cells]"
puts $figures "pins_moved [llength $moved]"
puts $figures "repair_rounds $round"
puts $figures "internal_rounds $internal_round"
puts $figures [format "port_setup_ps %.1f" $setup]
puts $figures [format "port_hold_ps %.1f" $hold]
close $figures
puts [format "eco: %d of %d cells changed (%d added, %d resized, %d moved, %d removed), limit %d" \
    $changes $cells $added $resized $displaced $removed [expr {int($limit)}]]
if {$changes > $limit} { error "the ECO changed more than [setting ECO_CHANGE_LIMIT 3.0]% of the cells" }
if {$setup < [setting PORT_SETUP_MARGIN 0] || $hold < 0} {
    puts [format "eco: %d rounds leave the port paths at setup %.1f ps, hold %.1f ps" $round $setup $hold]
}

check_macros
check_supplies
