# times in ps, capacitance in fF
set period 10000.0

# tester clock on the core clock pin
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they get twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# shift holds the enable high and the reset inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports rst]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every port at 40% of the tester period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set timed_inputs [get_ports {fill_* root_valid root_data* cfg_* cc_ready pp_ready scan_in*}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
