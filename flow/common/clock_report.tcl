# clock and timing figures of a stage, for each corner loaded
set block [ord::get_db_block]
set reports [setting REPORTS_DIR [setting RESULTS_DIR]]
set stage [setting REPORT_STAGE cts]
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
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [square_microns $master]}]
    incr cells
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} { dict incr flavors $flavor }
}

set figures [open $reports/${stage}_figures.txt w]
puts $figures [format "cells %d" $cells]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "utilization_pct %.2f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
dict for {flavor count} $flavors { puts $figures [format "cells_%s %d %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]] }

# latency at the register clock pins, macros left out; slow corner for the latest, fast for the earliest
set latest {}
set earliest {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[on_macro $pin]} continue
    lappend latest [get_property $pin arrival_max_rise]
    lappend earliest [get_property $pin arrival_min_rise]
}
set sram_latest {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_latest [get_property [get_pins [$inst getName]/clk] arrival_max_rise] }
}
puts $figures [format "latency_late_ps %.1f to %.1f, spread %.1f" [tcl::mathfunc::min {*}$latest] \
    [tcl::mathfunc::max {*}$latest] [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$latest]}]]
puts $figures [format "latency_early_ps %.1f to %.1f, spread %.1f" [tcl::mathfunc::min {*}$earliest] \
    [tcl::mathfunc::max {*}$earliest] [expr {[tcl::mathfunc::max {*}$earliest] - [tcl::mathfunc::min {*}$earliest]}]]
puts $figures [format "sram_latency_late_ps %.1f to %.1f" [tcl::mathfunc::min {*}$sram_latest] [tcl::mathfunc::max {*}$sram_latest]]
foreach corner [sta::corners] {
    set name [$corner name]
    puts $figures [format "%s_setup_wns_ps %.1f" $name [worst_slack -max -corner $name]]
    puts $figures [format "%s_hold_wns_ps %.1f" $name [worst_slack -min -corner $name]]
}
puts $figures [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $figures [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $figures

report_clock_skew > $reports/${stage}_skew.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
