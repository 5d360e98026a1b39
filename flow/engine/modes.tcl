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
