source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
read_stage 4_cts {slow fast}
if {[setting LAYOUT_HOOK] ne "" && [file exists [setting LAYOUT_HOOK]]} { source [setting LAYOUT_HOOK] }
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
read_modes {slow fast}

set reports [setting REPORTS_DIR [setting RESULTS_DIR]]
set bottom [setting MIN_ROUTING_LAYER M2]
set top [setting MAX_ROUTING_LAYER M7]
set_routing_layers -signal $bottom-$top -clock [setting MIN_CLK_ROUTING_LAYER M4]-$top

# global route, then repair on its wires, with the routes of the changed nets updated; the center
# channel ends with a few gcell edges short of tracks after repair, which the detailed router clears
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
puts [format "global route: before repair setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
global_route -start_incremental
repair_design -slew_margin [setting SLEW_MARGIN 0]
repair_timing -setup -hold -setup_margin [setting SETUP_SLACK_MARGIN 0] -hold_margin [setting ROUTE_HOLD_MARGIN 0]
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
puts [format "global route: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
source [file join [file dirname [info script]] channel_density.tcl]
puts "channels: global route [lindex [channel_summary [ord::get_db_block] [setting CHANNEL_DENSITY_CAP 1.0]] 0]"
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/route_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route_hold_paths.txt

# long nets whose crosstalk estimate is larger than their path's slack get a double spacing, and the
# global route is run again so that the channels are shared out with those rules in place
if {[setting CROSSTALK_SPACING 0]} {
    source [setting CROSSTALK_PROCS]
    set block [ord::get_db_block]
    lassign [crosstalk_readings [setting CROSSTALK_PATHS 2000]] plain without with count nets
    source [setting LAYOUT_HOOK]
    create_ndr -name crosstalk_spacing -spacing [list $bottom:$top *2]
    set spaced [open $reports/crosstalk_spaced.txt w]
    set chosen 0
    dict for {net reading} $nets {
        lassign $reading delta slack endpoint
        if {$slack eq "" || $delta <= $slack} continue
        set span [crosstalk_net_span $block $net]
        if {$span < [setting CROSSTALK_MIN_SPAN 40]} continue
        assign_ndr -ndr crosstalk_spacing -net $net
        puts $spaced [format "%s %.1f %.1f %.1f %s" $net [expr {$delta * 1e12}] [expr {$slack * 1e12}] $span $endpoint]
        incr chosen
    }
    close $spaced
    puts "crosstalk: $chosen nets spaced of [dict size $nets] on the $count worst paths"
    global_route -congestion_report_file $reports/route_congestion_spaced.rpt -allow_congestion -verbose
    estimate_parasitics -global_routing
    puts [format "global route: spaced setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

repair_antennas -ratio_margin [setting ANTENNA_MARGIN 10]
check_placement -verbose

# fill goes in before the detailed route, so that the router sees every row full
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter [setting ROUTE_ITERATIONS 64]
check_antennas -report_file $reports/route_antennas.rpt

check_macros
check_supplies
stage_done 5_route
