# times in ps, capacitance in fF
# the core period follows the speed grade: 1176 at 850 MHz, 1000 at 1000 MHz
set core_period 1176.0
if {[info exists ::env(CORE_PERIOD_PS)]} { set core_period $::env(CORE_PERIOD_PS) }
set fabric_period 2500.0

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

proc budget {clock share inputs outputs} {
    upvar 1 $clock reference
    set limit [expr {$share * [get_property [get_clocks [lindex $reference 1]] period]}]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $limit $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $limit $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# node fill, west edge
budget core 0.40 [get_ports {fill_valid fill_last fill_index* fill_data*}] [get_ports fill_ready]

# root pairs, west edge
budget core 0.45 [get_ports {root_valid root_last root_data*}] [get_ports root_ready]

# cell-cell list, east edge
budget core 0.40 [get_ports cc_ready] [get_ports {cc_valid cc_data*}]

# particle list, east edge
budget core 0.45 [get_ports pp_ready] [get_ports {pp_valid pp_data*}]

# AHB-Lite, west edge
budget fabric 0.50 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}] \
    [get_ports {hreadyout hrdata* hresp}]

# scan chain ends; every chain ends in hclk registers, so scan_out is timed against hclk
budget core 0.40 [get_ports scan_in*] {}
budget fabric 0.40 {} [get_ports scan_out*]

# rst_n is asserted asynchronously and enters the reset synchronizer, so it gets a bound in place of a budget
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous: bundles cross behind a handshake and are stable for two destination
# cycles before they are sampled, so only their skew is bounded, to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
