source [file join [file dirname [info script]] .. flow common setup.tcl]
set results [setting RESULTS_DIR]
set source [setting ARC_SOURCE odb]
set cells [setting ARC_CELLS]
set out_file [setting ARC_REPORT]

# the routed walker as the views session reads it (database), or from its DEF
if {$source eq "odb"} {
    read_db $results/6_final.odb
} else {
    read_views
    read_def $results/6_final.def
}
read_libraries slow
set_parasitic_model
set ::clock_tree_built 1
set ::timing_views 1
read_constraints [setting SDC_FILE]
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# a database keeps the aim of the stage that wrote it, and a DEF has none
switch [setting ARC_READING kept] {
    kept {}
    terms_off { set_signoff_parts -crosstalk_terms 0 }
    aim_off { set_signoff_aim -off }
    default { error "ARC_READING must be kept, terms_off or aim_off" }
}

set out [open $out_file w]
foreach name $cells {
    set cell [sta::find_instance $name]
    if {$cell eq "NULL" || $cell eq ""} { error "cell $name not found" }
    foreach pin [get_pins -of_objects $cell] {
        set name [get_full_name $pin]
        set row [list $name [get_property $pin direction]]
        foreach edge {rise fall} {
            lappend row slew_max_$edge [get_property $pin slew_max_$edge] arrival_max_$edge [get_property $pin arrival_max_$edge]
        }
        puts $out [join $row " "]
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "output"} continue
        set net [get_nets -of_objects $pin]
        puts $out "net [get_full_name $net]"
        with_output_to_variable text { report_net -digits 5 [get_full_name $net] }
        puts $out $text
    }
}
close $out
