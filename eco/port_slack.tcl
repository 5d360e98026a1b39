set eco_dir [file dirname [info script]]
source [file join $eco_dir .. flow common setup.tcl]
source [file join $eco_dir port_groups.tcl]

read_db [setting PORT_SLACK_DB]
read_libraries {slow fast}
set ::clock_tree_built 1
read_constraints [setting SDC_FILE]
set_propagated_clock [all_clocks]
set_parasitic_model
if {[setting LAYOUT_HOOK] ne "" && [file exists [setting LAYOUT_HOOK]]} { source [setting LAYOUT_HOOK] }
read_spef [setting PORT_SLACK_SPEF]

set table [open [setting PORT_SLACK_REPORT] w]
report_port_groups [setting PORT_SLACK_LABEL] $table
close $table
