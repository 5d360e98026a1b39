# func and shift in one session, each at every corner loaded, so that repair also sees the hold of
# scan shift, where one tester clock reaches the hclk registers far earlier than the clk registers
proc read_modes {corners} {
    set_mode func
    read_constraints [setting SDC_FILE]
    set_propagated_clock [all_clocks]

    # the shift scenes come first, since the port budgets are measured in the scenes of the mode
    set_mode shift
    foreach corner $corners { define_scene shift_$corner -mode shift -liberty [corner_libraries $corner] }
    read_constraints [setting SHIFT_SDC]
    set_propagated_clock [all_clocks]
    set_mode func
}

# the flat check counts the output budgets from the mean clock arrival over the walkers' registers
# too, which comes later than the top's own mean at FF, so a repair session may hold the list outputs
# that much longer; the committed constraints are unchanged
proc hold_list_outputs {margin} {
    if {$margin <= 0} return
    set_mode func
    set outputs [get_ports {fill_ready root_ready cc_valid cc_data* pp_valid pp_data*}]
    set_output_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] $outputs
}
