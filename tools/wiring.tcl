# faults of the named nets' wiring by metal alone: opens, dead ends, rings and joints
proc wiring_faults {nets} {
    with_output_to_variable report { check_wiring -verbose }
    set found {}
    foreach line [split $report "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] > 1 && [lsearch -exact $nets [lindex $words 1]] >= 0} { lappend found [join $words] }
    }
    return $found
}

# the router's count of rule violations in the whole loaded layout, routing nothing
proc layout_violations {report} {
    detailed_route -check_only -output_drc $report
    return [drt::detailed_route_num_drvs]
}
