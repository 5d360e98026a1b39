# times in ps, capacitance in fF
set period 10000.0

# one tester clock on both clock pins
create_clock -name scan_clk -period $period [get_ports {clk hclk}]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift holds the enable high and both resets inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every port at 40% of the tester period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set timed_inputs [get_ports {fill_valid fill_last fill_index* fill_data* root_valid root_last root_data* cc_ready pp_ready hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in*}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan_en = 1 selects SI on every scan flop, so the fabric's request bundle and request level are
# not sampled by the core link in shift, and their hold against the later clk tree is not checked;
# make engine-shift-proof proves that SE of each endpoint comes from scan_en and that D is then ignored
set_false_path -hold -from [get_cells {u_fabric_link.request_bundle* u_fabric_link.req$*}] \
    -to [get_pins {u_core_link.request*/D u_core_link.u_req_sync.stage1*/D}]
