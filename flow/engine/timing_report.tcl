source [file join [file dirname [info script]] .. common setup.tcl]
set corner [setting REPORT_CORNER slow]
set mode [setting REPORT_MODE func]
set reports [setting REPORTS_DIR [setting RESULTS_DIR]]

# one mode and one corner a session, on the extracted routed engine
read_db [setting RESULTS_DIR]/6_final.odb
read_libraries $corner
set_parasitic_model
set ::clock_tree_built 1
read_constraints [setting [string toupper $mode]_SDC]
set_propagated_clock [all_clocks]
read_spef [setting RESULTS_DIR]/6_final.spef

set name ${mode}_$corner
set latencies {}
set slews {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[on_macro $pin]} continue
    lappend latencies [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
}
set walker_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend walker_pins [get_property [get_pins [$inst getName]/clk] arrival_max_rise] }
}
set figures [open $reports/timing_$name.txt w]
puts $figures [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $figures [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $figures [format "latency_ps %.1f to %.1f" [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
puts $figures [format "walker_pin_latency_ps %.1f to %.1f" [tcl::mathfunc::min {*}$walker_pins] [tcl::mathfunc::max {*}$walker_pins]]
puts $figures [format "clock_pin_slew_max_ps %.1f" [tcl::mathfunc::max {*}$slews]]
close $figures
report_clock_skew > $reports/timing_${name}_skew.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/timing_${name}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/timing_${name}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_${name}_electrical.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format summary > $reports/timing_${name}_failing.txt
