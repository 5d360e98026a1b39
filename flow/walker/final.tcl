source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
read_stage 5_2_eco {slow fast}
if {[setting LAYOUT_HOOK] ne "" && [file exists [setting LAYOUT_HOOK]]} { source [setting LAYOUT_HOOK] }
set ::clock_tree_built 1
read_constraints [setting SDC_FILE]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

check_placement -verbose
check_macros
global_connect
check_supplies
check_antennas -report_file [setting REPORTS_DIR]/final_antennas.rpt

# database and DEF go out before extraction, which drops the router's patches
stage_done 6_final
write_verilog -remove_cells [setting PHYSICAL_CELLS] [setting RESULTS_DIR]/6_final.v
write_sdc [setting RESULTS_DIR]/6_final.sdc

# spare list, also handed off beside the views
if {[setting SPARES 0]} {
    source [file join [file dirname [info script]] .. common spares.tcl]
    set block [ord::get_db_block]
    file mkdir [setting RESULTS_DIR]/views
    spare_list $block [setting RESULTS_DIR]/spares.csv
    file copy -force [setting RESULTS_DIR]/spares.csv [setting RESULTS_DIR]/views/spares.csv
    set free [llength [lsearch -all [lmap inst [spare_cells $block] { spare_state $inst }] free]]
    puts "spares: [llength [spare_cells $block]] cells listed, $free free"
}

extract_parasitics -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
write_spef [setting RESULTS_DIR]/6_final.spef
read_spef [setting RESULTS_DIR]/6_final.spef
set ::env(REPORT_STAGE) final
source [file join [file dirname [info script]] .. common clock_report.tcl]
