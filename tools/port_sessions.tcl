# the ECO's port paths at the fast corner as a session with the corners SESSION_CORNERS loaded reads
# them: the ECO's repair loads the slow and the fast corner at once, sign-off and the readings one
# corner a session. The port budgets take their reference register (at_mean_arrival) from the
# corners loaded, so the two readings can differ by the budget alone; the lines give the reference
# register of each clock in shift, and the worst hold of the ECO's port groups and of all ports with the crosstalk terms (the aim at its usual
# coupling, with timing windows, no cures) and by plain tables. The figures are the layout tool's
# estimate; sign-off does not make this reading.
source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. eco port_groups.tcl]
set corners [setting SESSION_CORNERS {slow fast}]
set out_file [setting SESSION_REPORT]
if {$out_file eq ""} { error "SESSION_REPORT is not set" }
if {"fast" ni $corners} { error "SESSION_CORNERS ($corners) lacks the fast corner" }

read_db [setting RESULTS_DIR]/6_final.odb
read_libraries $corners
read_constraints [setting SDC_FILE]
set_parasitic_model
if {[setting LAYOUT_HOOK] ne "" && [file exists [setting LAYOUT_HOOK]]} { source [setting LAYOUT_HOOK] }
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow engine modes.tcl]
read_modes $corners
read_spef [setting RESULTS_DIR]/6_final.spef

proc worst_hold {selection scene} {
    set paths [find_timing_paths {*}$selection -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no hold path for {$selection} in scene $scene" }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

set_signoff_aim
set_signoff_parts -noise_cures 0 -crosstalk_terms 1
set out [open $out_file w]
puts $out "#session\tcorners=[join $corners ,]"
# the lines read shift, whose scenes read_modes defines for each corner loaded
set_mode shift
foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "no reference register for [get_name $clock] in shift" }
    puts $out "reference\tshift\t[get_name $clock]\t[get_full_name [lindex $words $at+1]]"
}
set_mode func
set data_inputs [lmap port [all_inputs] { if {[get_name $port] in {clk hclk}} continue; set port }]
set groups [concat [eco_port_groups] [list all_outputs [list -to [all_outputs]] all_inputs [list -from $data_inputs]]]
foreach {group selection} $groups {
    set terms [worst_hold $selection shift_fast]
    set_signoff_parts -noise_cures 0 -crosstalk_terms 0
    set plain [worst_hold $selection shift_fast]
    set_signoff_aim
    set_signoff_parts -noise_cures 0 -crosstalk_terms 1
    puts $out [format "hold\tshift_fast\t%s\tterms %.2f\t%s\tplain %.2f\t%s" $group \
        [lindex $terms 0] [lindex $terms 1] [lindex $plain 0] [lindex $plain 1]]
}
close $out
