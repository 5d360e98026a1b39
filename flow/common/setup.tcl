proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc read_views {} {
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] { read_lef $lef }
    read_libraries
}

# corners by role (slow, typical, fast), each from its own list of Liberty files; one corner
# alone is read without corner names
proc read_libraries {{corners slow}} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
        }
    } else {
        foreach lib [corner_libraries $corners] { read_liberty $lib }
    }
    set_dont_use [setting LAYOUT_DONT_USE]
}

proc corner_libraries {corner} {
    set libraries [setting [string toupper $corner]_LIB_FILES]
    if {$libraries eq ""} { error "no Liberty files for the $corner corner" }
    return $libraries
}

proc read_stage {name {corners slow}} {
    read_db [setting RESULTS_DIR]/$name.odb
    read_libraries $corners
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

# whether a timing pin belongs to a macro
proc on_macro {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    [$inst getMaster] isBlock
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
