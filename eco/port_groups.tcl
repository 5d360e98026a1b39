# the port paths that the ECO changes, and their worst slack in ps
proc eco_port_groups {} {
    list \
        fill_inputs [list -from [get_ports {fill_valid fill_last fill_index* fill_data*}]] \
        pp_outputs [list -to [get_ports {pp_valid pp_data*}]] \
        pp_ready [list -from [get_ports pp_ready]]
}

proc group_slack {selection delay scene} {
    set paths [find_timing_paths {*}$selection -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no $delay path for {$selection} in scene $scene" }
    get_property [lindex $paths 0] slack
}

# a line for each group and corner of the main mode; returns the worst setup and hold slack
proc report_port_groups {label channel} {
    set setups {}
    set holds {}
    foreach {group selection} [eco_port_groups] {
        foreach scene {slow fast} {
            set setup [group_slack $selection max $scene]
            set hold [group_slack $selection min $scene]
            puts $channel [format "%-7s %-11s %-4s setup %7.1f hold %6.1f" $label $group $scene $setup $hold]
            lappend setups $setup
            lappend holds $hold
        }
    }
    flush $channel
    list [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds]
}
