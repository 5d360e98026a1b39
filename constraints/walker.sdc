# times in ps, capacitance in fF
# the core period follows the speed grade: 1176 at 850 MHz, 1000 at 1000 MHz
set period 1176.0
if {[info exists ::env(CORE_PERIOD_PS)]} { set period $::env(CORE_PERIOD_PS) }

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they get twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# scan shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

# port electrical environment; the timing views are written without the driving cell, which the
# model would otherwise count into every arc, the clock's included
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inner edge, registered next to the pins
set inner_inputs [get_ports {rst fill_* root_valid root_data* cfg_*}]
set inner_outputs [get_ports {root_ready busy ev_*}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $inner_inputs
set_input_delay {*}$outside -min 0 $inner_inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] $inner_outputs
set_output_delay {*}$outside -min 0 $inner_outputs

# outer edge, list outputs registered next to the pins
set list_outputs [get_ports {cc_valid cc_data* pp_valid pp_data*}]
set_output_delay {*}$outside -max [expr {0.60 * $period}] $list_outputs
set_output_delay {*}$outside -min 0 $list_outputs

# cc_ready and pp_ready load the output registers and pop the queues without a register,
# so they keep the larger share inside the walker
set ready_inputs [get_ports {cc_ready pp_ready}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $ready_inputs
set_input_delay {*}$outside -min 0 $ready_inputs

# scan chain ends, and the enable, which the layout flow leaves free so that repair sees the shift paths
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
