source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
read_stage 3_1_stitch

# a buffer on each input, ahead of the settings that would leave ports with delay and driver bare
buffer_ports -inputs -buffer_cell [setting PORT_BUFFER BUFx2_ASAP7_75t_R]
if {[setting LAYOUT_HOOK] ne "" && [file exists [setting LAYOUT_HOOK]]} { source [setting LAYOUT_HOOK] }
check_constrained

# timing-driven placement from scratch, with the stitched chains
global_placement -timing_driven -density [setting PLACE_DENSITY 0.60]

# electrical repair, scan_en and other wide nets included
estimate_parasitics -placement
repair_design
detailed_placement
if {[setting PLACE_REPAIR_TIMING 1]} {
    repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN 0]
    detailed_placement
}
optimize_mirroring
check_placement -verbose

check_macros
global_connect
check_supplies
estimate_parasitics -placement
check_constrained

stage_done 3_place
write_sdc [setting RESULTS_DIR]/3_place.sdc
write_verilog -remove_cells [setting PHYSICAL_CELLS TAPCELL*] [setting RESULTS_DIR]/3_place.v
source [file join [file dirname [info script]] .. common place_report.tcl]
