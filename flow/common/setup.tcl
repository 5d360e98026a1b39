proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc read_views {} {
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] { read_lef $lef }
    read_libraries
}

proc read_libraries {} {
    foreach lib [setting SLOW_LIB_FILES] { read_liberty $lib }
    set_dont_use [setting LAYOUT_DONT_USE]
}

proc read_stage {name} {
    read_db [setting RESULTS_DIR]/$name.odb
    read_libraries
    read_constraints [setting SDC_FILE]
    set_parasitic_model
}

proc set_parasitic_model {} {
    source [setting PLATFORM_DIR]/setRC.tcl
}

# read the SDC and stop if a constraint matches nothing
proc read_constraints {sdc} {
    with_output_to_variable messages { read_sdc $sdc }
    puts $messages
    foreach line [split $messages "\n"] {
        if {[regexp -nocase {not found|matches nothing|no objects} $line]} {
            error "constraint matches nothing: $line"
        }
    }
}

proc check_constrained {} {
    with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
    if {[string trim $messages] ne ""} {
        puts $messages
        error "unconstrained or unclocked endpoints"
    }
}

proc stage_done {name} {
    set results [setting RESULTS_DIR]
    write_db $results/$name.odb
    write_def $results/$name.def
    puts "stage $name written"
}
