# placed figures
set block [ord::get_db_block]
set reports [setting REPORTS_DIR [setting RESULTS_DIR]]
file mkdir $reports
proc square_microns {box} { expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]} }

set core_area [square_microns [$block getCoreArea]]
set macro_area 0.0
set cell_area 0.0
set cells 0
set flavors {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} { dict incr flavors $flavor }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set figures [open $reports/place_figures.txt w]
puts $figures [format "cells %d" $cells]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "core_area_um2 %.1f" $core_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "utilization_pct %.2f" $utilization]
dict for {flavor count} $flavors { puts $figures [format "cells_%s %d %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]] }
puts $figures [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $figures [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $figures [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $figures

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# congestion from a global route that is not kept
with_output_to_variable route_log {
    global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
}
set congestion [open $reports/place_congestion.txt w]
puts $congestion $route_log
close $congestion
