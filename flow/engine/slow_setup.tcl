source [file join [file dirname [info script]] .. common setup.tcl]
set input [setting SETUP_CHECK_INPUT]
set mode [setting SETUP_CHECK_MODE]
set result_file [setting SETUP_CHECK_RESULT]
if {$input eq "" || $result_file eq ""} { error "SETUP_CHECK_INPUT and SETUP_CHECK_RESULT must be set" }
if {$mode ni {func shift}} { error "SETUP_CHECK_MODE is '$mode', not func or shift" }
foreach suffix {odb spef} {
    if {![file exists $input.$suffix]} { error "$input.$suffix does not exist" }
}

# one mode at the slow corner alone, read as the readings read it
read_db $input.odb
read_libraries slow
set_parasitic_model
set ::clock_tree_built 1
read_constraints [setting [expr {$mode eq "func" ? "SDC_FILE" : "SHIFT_SDC"}]]
set_propagated_clock [all_clocks]
read_spef $input.spef

# in func the scan inputs are held at 0, as in the readings, because no scan_in value reaches a
# register while scan_en is 0
if {$mode eq "func"} {
    set scan_inputs [get_ports -quiet scan_in*]
    if {[llength $scan_inputs]} { set_case_analysis 0 $scan_inputs }
}
# the hook gives the crosstalk terms of the stage named by LAYOUT_STAGE
if {![file exists [setting LAYOUT_HOOK]]} { error "no layout hook at '[setting LAYOUT_HOOK]'" }
source [setting LAYOUT_HOOK]

set slack [worst_slack -max]
if {![string is double -strict $slack] || abs($slack) > 1e6} { error "no setup path in $mode at the slow corner" }
set result [open $result_file w]
puts $result [format "setup\t%s\tslow\t%.2f" $mode $slack]
close $result
puts [format "setup check: %s at the slow corner %.2f ps" $mode $slack]
