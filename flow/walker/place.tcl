source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
read_stage 3_1_stitch

# a buffer on each input, ahead of the settings that would leave ports with delay and driver bare
buffer_ports -inputs -buffer_cell [setting PORT_BUFFER BUFx2_ASAP7_75t_R]
if {[setting LAYOUT_HOOK] ne "" && [file exists [setting LAYOUT_HOOK]]} { source [setting LAYOUT_HOOK] }
check_constrained

# timing-driven placement from scratch, with the stitched chains
global_placement -timing_driven -density [setting PLACE_DENSITY 0.60]

# spare groups at their planned sites in each region that the macros bound, flops spliced into
# the nearest chain link
if {[setting SPARES 0]} {
    source [file join [file dirname [info script]] .. common spares.tcl]
    set block [ord::get_db_block]
    set regions [spare_row_regions [spare_macro_boxes $block] [spare_core $block] [setting MACRO_HALO 1.0]]
    set plan [spare_plan $regions [setting SPARE_REACH 20] [setting SPARE_MARGIN 1.0] [setting SPARE_SPAN 14]]
    set spare_masters [spare_group_masters [setting SPARE_MIX] [setting SPARE_FLAVOUR R] [setting SPARE_TIE_LOADS 24]]
    set clock_net [[$block findBTerm clk] getNet]
    set enable_net [spare_port_net $block scan_en]
    set group 0
    foreach site $plan {
        lassign $site region left right y
        spare_group $block [incr group] $region $left $right $y $spare_masters $clock_net $enable_net
        puts [format "spares: group %d in %s, %.2f to %.2f um at %.2f um" $group $region $left $right $y]
    }
    foreach flop [spare_flops $block] {
        puts "spares: [$flop getName] spliced ahead of [spare_splice $block $flop]"
    }
}

# electrical repair, scan_en and other wide nets included
estimate_parasitics -placement
repair_design
detailed_placement
if {[setting SPARES 0]} { spare_firm $block }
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
