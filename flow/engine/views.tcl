source [file join [file dirname [info script]] .. common setup.tcl]
set corner [setting VIEW_CORNER slow]
set views [setting VIEWS_DIR [setting RESULTS_DIR]/views]
file mkdir $views

# one corner a session, so that each view keeps its own clock-to-output
read_db [setting RESULTS_DIR]/6_final.odb
read_libraries $corner
set_parasitic_model
set ::clock_tree_built 1
set ::timing_views 1
read_constraints [setting SDC_FILE]
set_propagated_clock [all_clocks]
read_spef [setting RESULTS_DIR]/6_final.spef

write_timing_model -library_name dtt_engine_$corner -cell_name dtt_engine $views/dtt_engine_$corner.lib

# the kit has one set of extraction rules, so each corner's parasitics are the same extraction
file copy -force [setting RESULTS_DIR]/6_final.spef $views/dtt_engine_$corner.spef

# the abstract and the netlist need no corner, so they come with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/dtt_engine.lef
    write_verilog -remove_cells [setting PHYSICAL_CELLS] $views/dtt_engine.v
}
