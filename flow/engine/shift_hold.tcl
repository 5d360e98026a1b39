source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
set input [setting SHIFT_HOLD_INPUT]
set output [setting SHIFT_HOLD_OUTPUT]
set result_file [setting SHIFT_HOLD_RESULT]
if {$input eq "" || $output eq "" || $result_file eq ""} { error "SHIFT_HOLD_INPUT, SHIFT_HOLD_OUTPUT and SHIFT_HOLD_RESULT must be set" }
set margin [setting SHIFT_HOLD_MARGIN 3]
set mode [setting SHIFT_HOLD_MODE shift]
if {$mode ni {func shift}} { error "SHIFT_HOLD_MODE is '$mode', not func or shift" }
set label [file rootname [file tail $result_file]]

# one mode at the fast corner alone, so that the port budgets count from the register nearest the
# fast corner's own mean, as sign-off and the readings do; the budgets are set before the parasitics
# are read, in the same order as the readings
read_db $input.odb
read_libraries fast
set_parasitic_model
set ::clock_tree_built 1
read_constraints [setting [expr {$mode eq "func" ? "SDC_FILE" : "SHIFT_SDC"}]]
set_propagated_clock [all_clocks]
read_spef $input.spef

# in func the scan inputs are held at 0, as in the readings, because no scan_in value reaches a
# register while scan_en is 0
if {$mode eq "func"} {
    set scan_inputs [get_ports -quiet scan_in*]
    if {[llength $scan_inputs]} { set_case_analysis 0 $scan_inputs }
}

# the hook gives the crosstalk terms of the stage named by LAYOUT_STAGE
if {![file exists [setting LAYOUT_HOOK]]} { error "no layout hook at '[setting LAYOUT_HOOK]'" }
source [setting LAYOUT_HOOK]

set block [ord::get_db_block]
set result [open $result_file w]

proc physical {inst} {
    foreach pattern [setting PHYSICAL_CELLS] {
        if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
    }
    return 0
}

proc cell_state {inst} { list [$inst getLocation] [[$inst getMaster] getName] }

# hold slack of a port in ps, or nothing for a port without a hold check
proc port_hold {port} {
    set slack [get_property $port slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { return "" }
    return $slack
}

# data ports that the setting names, or all of them, less those that SHIFT_HOLD_SKIP_PORTS names
proc chosen {name} {
    foreach pattern [setting SHIFT_HOLD_SKIP_PORTS] {
        if {[string match $pattern $name]} { return 0 }
    }
    set patterns [setting SHIFT_HOLD_PORTS]
    if {$patterns eq ""} { return 1 }
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name] || ![chosen $name]} continue
    set slack [port_hold $port]
    if {$slack ne ""} { lappend ports [list $name $slack] }
}
if {![llength $ports]} { error "no port with a hold check among [setting SHIFT_HOLD_PORTS all ports]" }
set ports [lsort -real -index 1 $ports]
set missed [lmap entry $ports { if {[lindex $entry 1] >= $margin} continue; set entry }]
puts $result [format "ports\t%d" [llength $ports]]
puts $result [format "worst_before\t%.2f\t%s" [lindex $ports 0 1] [lindex $ports 0 0]]
puts $result [format "missed\t%d" [llength $missed]]
foreach entry $missed { puts $result [format "port\t%s\t%.2f" {*}$entry] }
puts [format "port hold in %s: %d ports, %d under %.1f ps, worst %.2f ps (%s)" $mode [llength $ports] [llength $missed] \
    $margin [lindex $ports 0 1] [lindex $ports 0 0]]
if {![llength $missed]} {
    close $result
    exit
}

# clock cells: drivers of clock nets, and every cell between the clock ports and the registers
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
        if {$name ne "" && ![get_property $cell is_sequential]} { dict set clock_cells $name 1 }
    }
}

# only the logic that serves the missed ports alone is free, with the nets whose loads are all free
# cells or missed ports; with the whole fan-in free, the hold buffers went onto the read select that
# every pp_data output shares and took setup at the slow corner from +5.1 to -65.5 ps (a first try
# of engine_eco_hold_1)
set missed_names {}
foreach entry $missed { dict set missed_names [lindex $entry 0] 1 }
proc serves_missed {pins missed_names} {
    foreach pin $pins {
        if {![dict exists $missed_names [get_full_name $pin]]} { return 0 }
    }
    return 1
}
set free_cells {}
foreach entry $missed {
    set port [get_ports [lindex $entry 0]]
    set input [expr {[get_property $port direction] eq "input"}]
    set cone [expr {$input ? [get_fanout -from $port -only_cells] : [get_fanin -to $port -only_cells]}]
    foreach cell $cone {
        set name [get_full_name $cell]
        if {$name eq "" || [get_property $cell is_sequential] || [dict exists $clock_cells $name]} continue
        set inst [$block findInst $name]
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
        if {$input} {
            set ends [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only]
        } else {
            set ends [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only]
        }
        if {[serves_missed $ends $missed_names]} { dict set free_cells $name 1 }
    }
}
set candidates {}
dict for {name flag} $free_cells {
    foreach pin [[$block findInst $name] getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set candidates [$net getName] $net }
    }
}
set free_nets {}
dict for {name net} $candidates {
    set loads 0
    set held_load 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        incr loads
        if {![dict exists $free_cells [[$pin getInst] getName]]} { set held_load 1 }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} continue
        incr loads
        if {![dict exists $missed_names [$port getName]]} { set held_load 1 }
    }
    if {$loads && !$held_load} { dict set free_nets [$net getName] 1 }
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $free_cells [$inst getName]] || [physical $inst] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
foreach net [$block getNets] {
    if {[dict exists $free_nets [$net getName]] || [$net isSpecial] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}
puts [format "port hold: %d cells and %d nets free on the missed port paths, %d objects held" \
    [dict size $free_cells] [dict size $free_nets] [llength $held]]

# hold repair
set before {}
foreach inst [$block getInsts] {
    if {![physical $inst]} { dict set before [$inst getName] [cell_state $inst] }
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin

# only new and resized cells are placed again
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

# new, resized and moved cells, and the nets on them routed again
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[physical $inst]} continue
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[lindex [dict get $before $name] 0] ne [$inst getLocation]} {
        incr moved
    } else {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set removed 0
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set drc_report [setting REPORTS_DIR [file dirname $result_file]]/${label}_drc.rpt
detailed_route -output_drc $drc_report \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER M2] -top_routing_layer [setting MAX_ROUTING_LAYER M7]
set report [open $drc_report]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose
check_supplies

# the database goes out before extraction, which drops the router's patches, and without the held marks
foreach object $held { $object setDoNotTouch 0 }
write_db $output.odb
write_def $output.def
extract_parasitics -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
write_spef $output.spef
read_spef $output.spef

set after [lsort -real -index 1 [lmap entry $ports { list [lindex $entry 0] [port_hold [get_ports [lindex $entry 0]]] }]]
puts $result [format "cells_added\t%d" $added]
puts $result [format "cells_resized\t%d" $resized]
puts $result [format "cells_moved\t%d" $moved]
puts $result [format "cells_removed\t%d" $removed]
puts $result [format "nets_rerouted\t%d" [dict size $touched]]
puts $result [format "violations\t%d" $violations]
puts $result [format "worst_after\t%.2f\t%s" [lindex $after 0 1] [lindex $after 0 0]]
foreach entry $missed {
    set name [lindex $entry 0]
    puts $result [format "port_after\t%s\t%.2f" $name [port_hold [get_ports $name]]]
}
close $result
puts [format "port hold: %d cells added, %d resized, %d nets rerouted, %d violations, worst port %.2f ps (%s)" \
    $added $resized [dict size $touched] $violations [lindex $after 0 1] [lindex $after 0 0]]
