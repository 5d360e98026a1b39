source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] crosstalk.tcl]
set results [setting RESULTS_DIR]
set report [setting CROSSTALK_REPORT $results/reports/crosstalk.txt]

# the routed level at the slow corner, with no repair
read_db $results/6_final.odb
read_libraries slow
set_parasitic_model
set ::clock_tree_built 1
read_constraints [setting FUNC_SDC]
set_propagated_clock [all_clocks]
read_spef [setting CROSSTALK_SPEF $results/6_final.spef]
set block [ord::get_db_block]

lassign [crosstalk_readings [setting CROSSTALK_PATHS 2000]] plain without_terms with_terms path_count nets

proc picoseconds {slacks group} {
    if {![dict exists $slacks $group]} { return "-" }
    format %.1f [expr {[dict get $slacks $group] * 1e12}]
}

set out [open $report w]
puts $out "worst slack by path group, ps: plain tables, the layout tool's aim without and with its crosstalk terms"
puts $out [format "%-24s %10s %14s %14s" group plain aim_without aim_with]
foreach group [lsort [dict keys $plain]] {
    puts $out [format "%-24s %10s %14s %14s" $group [picoseconds $plain $group] [picoseconds $without_terms $group] \
        [picoseconds $with_terms $group]]
}

set ranked [lsort -decreasing -real -index 1 [lmap {net value} $nets { list $net {*}$value }]]
set over 0
foreach row $ranked {
    lassign $row net delta slack
    if {$slack ne "" && $delta > 0 && $delta > $slack} { incr over }
}
puts $out ""
puts $out "paths read: $path_count; nets on them: [dict size $nets]; nets whose delta exceeds their path's plain slack: $over"
puts $out [format "%-40s %9s %9s %8s  %s" net delta_ps slack_ps span_um endpoint]
foreach row [lrange $ranked 0 [expr {[setting CROSSTALK_NETS 40] - 1}]] {
    lassign $row net delta slack endpoint
    puts $out [format "%-40s %9.1f %9s %8.1f  %s" $net [expr {$delta * 1e12}] \
        [expr {$slack eq "" ? "-" : [format %.1f [expr {$slack * 1e12}]]}] [crosstalk_net_span $block $net] $endpoint]
}
close $out
puts "crosstalk report written to $report"
