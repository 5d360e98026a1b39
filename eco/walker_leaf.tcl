source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow common checks.tcl]

read_db [setting ECO_BASE]/6_final.odb
read_libraries {slow fast}
if {[setting LAYOUT_HOOK] ne "" && [file exists [setting LAYOUT_HOOK]]} { source [setting LAYOUT_HOOK] }
set ::clock_tree_built 1
read_constraints [setting SDC_FILE]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_parasitic_model

set db [ord::get_db]
set block [ord::get_db_block]

# the base as it was signed
proc fill_cell {inst} { expr {[lsearch -exact [setting FILL_CELLS] [[$inst getMaster] getName]] >= 0} }
set before {}
set placed 0
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![fill_cell $inst]} { incr placed }
}

# cones from the patched netlist
set ::leaf_registers {}
set ::leaf_cells {}
proc leaf_register {name output} { lappend ::leaf_registers $name $output }
proc leaf_input {kind where} {}
proc leaf_cell {name master pins} { lappend ::leaf_cells [list $name $master $pins] }
source [setting LEAF_CONE]

global_route -start_incremental

proc leaf_net {block target} {
    lassign $target kind where
    switch $kind {
        net {
            set net [$block findNet $where]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $where] }
        }
        pin {
            set slash [string last / $where]
            set inst [$block findInst [string range $where 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} { error "leaf: no instance for $where" }
            set pin [$inst findITerm [string range $where [expr {$slash + 1}] end]]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "leaf: $where is not connected" }
            set net [$pin getNet]
        }
        port {
            set port [$block findBTerm $where]
            if {$port eq "NULL"} { error "leaf: no port $where" }
            set net [$port getNet]
        }
        default { error "leaf: unknown input kind $kind" }
    }
    return $net
}

# an input of the cone is taken from the copy of its register's output, through buffers and
# inverter pairs, that reaches nearest the changed register, so that no long wire is added beside
# the port paths; an inverter on such an input is left out where the base already has the inverted copy
proc net_distance {net x y} {
    set best ""
    foreach term [$net getITerms] {
        lassign [[$term getInst] getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}
proc net_copies {net} {
    set copies [list [list $net 0]]
    set pending [list [list $net 0 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] current polarity depth
        set pending [lrange $pending 1 end]
        if {$depth >= 8} continue
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set master [[$term getInst] getMaster]
            if {![regexp {^(BUF|HB|INV)} [$master getName]] || [$master isSequential]} continue
            set flip [regexp {^INV} [$master getName]]
            foreach out [[$term getInst] getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                set copy [list [$out getNet] [expr {$polarity ^ $flip}]]
                lappend copies $copy
                lappend pending [list {*}$copy [expr {$depth + 1}]]
            }
        }
    }
    return $copies
}
proc nearest_copy {net polarity x y} {
    set best ""
    foreach copy [net_copies $net] {
        lassign $copy candidate candidate_polarity
        if {$candidate_polarity != $polarity} continue
        set distance [net_distance $candidate $x $y]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $candidate $distance] }
    }
    return $best
}

set points {}
foreach {register output} $::leaf_registers { lappend points [[$block findInst $register] getLocation] }
set decision_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set decision_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

set taps {}
set cells {}
foreach cell $::leaf_cells {
    lassign $cell name master pins
    if {[regexp {^INV} $master] && [dict exists $pins A] && [lindex [dict get $pins A] 0] eq "pin"} {
        set source [leaf_net $block [dict get $pins A]]
        set inverted [nearest_copy $source 1 $decision_x $decision_y]
        set direct [nearest_copy $source 0 $decision_x $decision_y]
        if {[llength $inverted] && [lindex $inverted 1] < [lindex $direct 1]} {
            dict set taps [lindex [dict get $pins Y] 1] [lindex $inverted 0]
            puts "leaf: $name left out, its output taken from [[lindex $inverted 0] getName]"
            continue
        }
    }
    lappend cells $cell
}

set added {}
foreach cell $cells {
    lassign $cell name master pins
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} { error "leaf: no master $master" }
    set inst [odb::dbInst_create $block $master_object $name]
    lappend added $inst
    foreach {pin target} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} { error "leaf: $master has no pin $pin" }
        if {[lindex $target 0] eq "net" && [dict exists $taps [lindex $target 1]]} {
            set net [dict get $taps [lindex $target 1]]
        } elseif {[lindex $target 0] eq "pin" && [$term isInputSignal]} {
            set net [lindex [nearest_copy [leaf_net $block $target] 0 $decision_x $decision_y] 0]
            if {$net ne [leaf_net $block $target]} { puts "leaf: $name/$pin taken from [$net getName] for [lindex $target 1]" }
        } else {
            set net [leaf_net $block $target]
        }
        $term connect $net
    }
}
set touched {}
foreach {register output} $::leaf_registers {
    set inst [$block findInst $register]
    if {$inst eq "NULL"} { error "leaf: no register $register in the base" }
    set data [$inst findITerm D]
    set old [$data getNet]
    $data disconnect
    $data connect [$block findNet $output]
    dict set touched [$old getName] $old
}

# gates that now drive nothing, back to the registers
set removed {}
proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] { if {[$term isInputSignal]} { incr count } }
    return $count
}
set pending [dict values $touched]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net isSpecial] || [sink_count $net] > 0} continue
    set inputs {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
        set used 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [sink_count [$pin getNet]] > 0} { set used 1 }
        }
        if {$used} continue
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs { if {[lsearch -exact $pending $input] < 0} { lappend pending $input } }
}
foreach name $removed { puts "leaf: removed $name" }

# each new cell goes into the nearest run of fill cells wide enough to hold it, at the centre of
# the points where its input nets come nearest the changed register; a cell driven only by new cells
# goes beside the changed register. Only the fill cells under it are removed, so the rest of the
# base keeps its names
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient {}
foreach row [$block getRows] { dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient] }
set fills {}
foreach inst [$block getInsts] {
    if {![fill_cell $inst]} continue
    lassign [$inst getLocation] x y
    dict lappend fills $y [list $x [[$inst getMaster] getWidth] $inst]
}
# cells on the port paths: the chains of buffers and inverters from each port to its register, and
# that register; a new cell beside them would move the walker's port arcs, which the top has signed
proc chain_cells {net forward} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$current getITerms] {
            if {$forward != [$term isInputSignal]} continue
            set inst [$term getInst]
            if {[lsearch -exact $found $inst] >= 0} continue
            lappend found $inst
            if {[[$inst getMaster] isSequential] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL" || [[$other getNet] isSpecial]} continue
                if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend pending [$other getNet] }
            }
        }
    }
    return $found
}
set port_boxes {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set chain [chain_cells $net [expr {[$port getIoType] eq "INPUT"}]]
    if {[llength $chain] > [setting LEAF_PORT_CHAIN_LIMIT 64]} {
        puts "leaf: port [$port getName] fans out to [llength $chain] cells, left out of the keep-out"
        continue
    }
    foreach inst $chain {
        set box [$inst getBBox]
        lappend port_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set keep_out [expr {int([setting LEAF_PORT_KEEP_OUT 2.0] * 1000)}]
proc near_port_path {x y width height} {
    foreach box $::port_boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {max(0, max($x0 - ($x + $width), $x - $x1))}]
        set dy [expr {max(0, max($y0 - ($y + $height), $y - $y1))}]
        if {$dx < $::keep_out && $dy < $::keep_out} { return 1 }
    }
    return 0
}
puts "leaf: [llength $port_boxes] cells on port paths kept [setting LEAF_PORT_KEEP_OUT 2.0] um clear"
set radius [expr {int([setting LEAF_CELL_RADIUS 6.0] * 1000)}]
set fill_removed {}
proc driver_of {net added} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [lsearch -exact $added [$term getInst]] < 0} { return [$term getInst] }
    }
    return ""
}
foreach inst $added {
    set points {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$term isInputSignal]} continue
        if {[driver_of $net $added] eq ""} continue
        set nearest ""
        foreach other [$net getITerms] {
            if {[lsearch -exact $added [$other getInst]] >= 0} continue
            lassign [[$other getInst] getLocation] px py
            set distance [expr {abs($px - $decision_x) + abs($py - $decision_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance [list $px $py]] }
        }
        lappend points [lindex $nearest 1]
    }
    if {![llength $points] || [setting LEAF_CELLS_AT_REGISTER 0]} { set points [list [list $decision_x $decision_y]] }
    set target_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set target_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]

    set best {}
    dict for {y row} $fills {
        if {abs($y - $target_y) > $radius} continue
        set row [lsort -integer -index 0 $row]
        set run_start -1
        set run_end -1
        foreach fill [concat $row [list {-1 0 {}}]] {
            lassign $fill x fill_width
            if {$x == $run_end} {
                set run_end [expr {$x + $fill_width}]
                continue
            }
            if {$run_start >= 0 && $run_end - $run_start >= $width} {
                set offset [expr {max(0, min($run_end - $run_start - $width, $target_x - $run_start))}]
                set place_x [expr {$run_start + $offset / $site_width * $site_width}]
                set cost [expr {abs($place_x - $target_x) + abs($y - $target_y)}]
                if {(![llength $best] || $cost < [lindex $best 0]) && ![near_port_path $place_x $y $width $height]} {
                    set best [list $cost $place_x $y]
                }
            }
            set run_start $x
            set run_end [expr {$x + $fill_width}]
        }
    }
    if {![llength $best]} { error "leaf: no room for [$inst getName] within [setting LEAF_CELL_RADIUS 6.0] um" }
    lassign $best cost place_x place_y

    set kept {}
    foreach fill [dict get $fills $place_y] {
        lassign $fill x fill_width fill_inst
        if {$x < $place_x + $width && $x + $fill_width > $place_x} {
            lappend fill_removed [$fill_inst getName]
            odb::dbInst_destroy $fill_inst
        } else {
            lappend kept $fill
        }
    }
    dict set fills $place_y $kept
    $inst setOrient [dict get $row_orient $place_y]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
}
filler_placement [setting FILL_CELLS]

# every net on a new cell is routed again
set extended {}
foreach inst $added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[setting LEAF_KEEP_INPUT_WIRES 0] && [driver_of $net $added] ne ""} {
            dict set extended [$net getName] $net
        } else {
            dict set touched [$net getName] $net
        }
    }
    lassign [$inst getLocation] x y
    puts [format "leaf: added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc [setting REPORTS_DIR]/leaf_drc.rpt \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER M2] -top_routing_layer [setting MAX_ROUTING_LAYER M6]
global_connect
check_placement -verbose
check_macros
check_supplies

# the ECO's size against the base, and no base cell moved or resized
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [fill_cell $inst]} continue
    lassign [dict get $before $name] location master
    if {[$inst getLocation] ne $location} { incr moved; puts "leaf: moved $name" }
    if {[[$inst getMaster] getName] ne $master} { incr resized; puts "leaf: resized $name" }
}
puts "leaf: [llength $fill_removed] fill cells removed under the new cells: $fill_removed"
set share [expr {100.0 * ([llength $added] + [llength $removed] + $resized) / $placed}]
puts [format "leaf: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted; %.3f%% of %d placed cells" \
    [llength $added] [llength $removed] $resized $moved [dict size $touched] $share $placed]
if {$moved || $share > [setting LEAF_CHANGE_LIMIT 0.5]} { error "leaf: the ECO moves base cells or passes its size limit" }

# the database goes out before extraction, which drops the router's patches
stage_done 5_2_eco
extract_parasitics -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
write_spef [setting RESULTS_DIR]/5_2_eco.spef
read_spef [setting RESULTS_DIR]/5_2_eco.spef
puts [format "leaf: routed setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
