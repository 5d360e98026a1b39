source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
read_stage [setting FINAL_SOURCE 5_2_eco] {slow fast}
if {[setting LAYOUT_HOOK] ne "" && [file exists [setting LAYOUT_HOOK]]} { source [setting LAYOUT_HOOK] }
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
read_modes {slow fast}

set block [ord::get_db_block]
set results [setting RESULTS_DIR]
set reports [setting REPORTS_DIR $results]

check_placement -verbose
check_macros
global_connect
check_supplies
check_antennas -report_file $reports/final_antennas.rpt

# database and DEF go out before extraction, which drops the router's patches
stage_done 6_final
write_verilog -remove_cells [setting PHYSICAL_CELLS] $results/6_final.v
write_sdc $results/6_final.sdc

# spare list, also handed off beside the views
if {[setting SPARES 0]} {
    source [file join [file dirname [info script]] spares.tcl]
    file mkdir $results/views
    spare_list $block $results/spares.csv
    file copy -force $results/spares.csv $results/views/spares.csv
    set free [llength [lsearch -all [lmap inst [spare_cells $block] { spare_state $inst }] free]]
    puts "spares: [llength [spare_cells $block]] cells listed, $free free"
}

extract_parasitics -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
write_spef $results/6_final.spef
read_spef $results/6_final.spef

# area, with fill, decap and taps left out of the cells
proc square_microns {master} { expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]} }
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set flavors {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [square_microns $master]}]
        continue
    }
    set physical 0
    foreach pattern [setting PHYSICAL_CELLS] { if {[string match $pattern [$master getName]]} { set physical 1 } }
    if {$physical} continue
    set cell_area [expr {$cell_area + [square_microns $master]}]
    incr cells
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} { dict incr flavors $flavor }
}

# clock arrivals: the walkers' pins, and the top's registers by clock
proc spread {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    format "%.1f to %.1f, mean %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]
}
set walker_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend walker_pins [get_property [get_pins [$inst getName]/clk] arrival_max_rise] }
}

set figures [open $reports/final_figures.txt w]
puts $figures [format "cells %d" $cells]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "utilization_pct %.2f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
dict for {flavor count} $flavors { puts $figures [format "cells_%s %d %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]] }
puts $figures "walker_pin_latency_ps [spread $walker_pins]"
foreach clock {clk hclk} {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[on_macro $pin]} continue
        lappend latencies [get_property $pin arrival_max_rise]
    }
    puts $figures "${clock}_register_latency_ps [spread $latencies]"
}
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $figures [format "%s_setup_wns_ps %.1f" $name [worst_slack -max -scene $name]]
    puts $figures [format "%s_hold_wns_ps %.1f" $name [worst_slack -min -scene $name]]
}
puts $figures [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $figures [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $figures

report_clock_skew > $reports/final_skew.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
