source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
read_stage 3_place {slow fast}
if {[setting LAYOUT_HOOK] ne "" && [file exists [setting LAYOUT_HOOK]]} { source [setting LAYOUT_HOOK] }

set block [ord::get_db_block]
set reports [setting REPORTS_DIR [setting RESULTS_DIR]]
file mkdir $reports
proc microns {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu $microns }

# the walkers' clock pins come off clk until the registers' tree is built, so that the builder
# balances the top's registers alone and the walkers get the trunk below
set clock_net [[$block findBTerm clk] getNet]
set walker_pins {}
foreach pin [$clock_net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} { lappend walker_pins $pin }
}
if {[llength $walker_pins] != 8} { error "clk reaches [llength $walker_pins] walker clock pins, not 8" }
foreach pin $walker_pins { $pin disconnect }

# registers' trees for clk and hclk, balanced across their clock gates
clock_tree_synthesis -max_skew [setting CLOCK_SKEW_LIMIT 60] -buf_list [setting CLOCK_TREE_BUFFERS]
set_propagated_clock [all_clocks]

# trunk line: the middle of the center channel, and one tap under each column of two walkers
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set channel_bottom 0
set channel_top [[$block getDieArea] yMax]
set taps {}
foreach pin $walker_pins {
    set box [[$pin getInst] getBBox]
    if {([$box yMin] + [$box yMax]) / 2 > $die_middle} {
        set channel_top [expr {min($channel_top, [$box yMin])}]
    } else {
        set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
    }
    set pin_box [$pin getBBox]
    dict lappend taps [expr {round([microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]])}] $pin
}
set trunk_y [microns [expr {($channel_bottom + $channel_top) / 2}]]
set tap_x [lsort -real [dict keys $taps]]
if {[llength $tap_x] != 4} { error "walker clock pins stand in [llength $tap_x] columns, not 4" }

set trunk_master [[ord::get_db] findMaster [setting CLOCK_TRUNK_BUFFER BUFx12f_ASAP7_75t_SL]]
set trunk_cells {}
set trunk_nets {}
proc trunk_buffer {name x y input} {
    global block trunk_master trunk_cells trunk_nets
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend trunk_cells $inst
    lappend trunk_nets $output
    return $output
}

# repeaters at even steps from x0 to x1 along the trunk line, the last one at x1
proc steps {x0 x1} { expr {max(1, int(ceil(abs($x1 - $x0) / [setting CLOCK_REPEAT 150.0])))} }
proc trunk_line {name x0 x1 input} {
    global trunk_y
    set steps [steps $x0 $x1]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
        set net [trunk_buffer ${name}_$step $x $trunk_y $net]
    }
    return $net
}

# balanced trunk: port to the middle, then the two halves, then the four columns
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {[microns [$port_box xMax]] + 2.0}]
set root [trunk_buffer clk_trunk_root $port_x $trunk_y $clock_net]
set middle_x [expr {([lindex $tap_x 0] + [lindex $tap_x 3]) / 2}]

# an inverting trunk gets a second root stage where a path would otherwise invert the clock
set pair_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set stages [expr {1 + [steps $port_x $middle_x] + [steps $middle_x $pair_x] + [steps $pair_x [lindex $tap_x 0]]}]
if {[string match *INV* [$trunk_master getName]] && $stages % 2} {
    set root [trunk_buffer clk_trunk_root_2 [expr {$port_x + 1.0}] $trunk_y $root]
}
set middle [trunk_line clk_trunk $port_x $middle_x $root]
foreach half {west east} pair {{0 1} {2 3}} {
    set pair_x [expr {([lindex $tap_x [lindex $pair 0]] + [lindex $tap_x [lindex $pair 1]]) / 2}]
    set branch [trunk_line clk_${half} $middle_x $pair_x $middle]
    foreach column $pair {
        set x [lindex $tap_x $column]
        set column_net [trunk_line clk_column_$column $pair_x $x $branch]
        foreach pin [dict get $taps $x] { $pin connect $column_net }
    }
}
detailed_placement
estimate_parasitics -placement
puts "clock: trunk of [llength $trunk_cells] buffers at y [format %.2f $trunk_y] um, taps at $tap_x"

# latencies at the walkers' pins and at the top's registers
proc walker_latency {} {
    global walker_pins
    set latest 0.0
    foreach pin $walker_pins {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set latest [expr {max($latest, [get_property [get_pins $name] arrival_max_rise])}]
    }
    return $latest
}
proc register_latencies {} {
    set latencies {}
    foreach cell [all_registers -clock clk -edge_triggered] {
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            lappend latencies [get_property $pin arrival_max_rise]
        }
    }
    return $latencies
}
proc mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [expr {$sum / max(1, [llength $values])}]
}

# the registers' tree is delayed at its root until its mean latency meets the walkers' pins plus their
# insertion; a late tree is only reported, since a slower trunk would break the walkers' pin budget
set pad_master [setting CLOCK_PAD_BUFFER BUFx4_ASAP7_75t_L]
set pad_delay [setting CLOCK_PAD_DELAY 25]
set pads {}
for {set round 0} {$round < 6} {incr round} {
    set registers [register_latencies]
    set target [expr {[walker_latency] + [setting WALKER_INSERTION 300]}]
    set early [expr {$target - [mean $registers]}]
    puts [format "clock: round %d, walker pins %.1f ps, registers %.1f to %.1f, mean %.1f, target %.1f" \
        $round [walker_latency] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
        [mean $registers] $target]
    set stages [expr {int(floor($early / $pad_delay))}]
    if {$stages < 1} break
    set loads {}
    foreach pin [$clock_net getITerms] {
        if {[[$pin getInst] getName] ne "clk_trunk_root"} { lappend loads "[[$pin getInst] getName]/[[$pin getMTerm] getName]" }
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
        set pad [insert_buffer -buffer_cell $pad_master -load_pins [get_pins $loads] -load_pins_on_diff_nets \
            -buffer_name clk_pad_${round}_$stage -net_name clk_pad_${round}_$stage]
        lappend pads $pad
        set loads "[get_full_name $pad]/A"
    }
    detailed_placement
    estimate_parasitics -placement
    set pad_delay [expr {max(5.0, ([mean [register_latencies]] - [mean $registers]) / $stages)}]
}
set_dont_touch [concat $trunk_cells $pads]
set_dont_touch $trunk_nets

# clock budgets: port to walker pin, port to register, and skew against the walkers' registers
set registers [register_latencies]
set target [expr {[walker_latency] + [setting WALKER_INSERTION 300]}]
set figures [open $reports/cts_figures.txt w]
puts $figures [format "walker_pin_latency_ps %.1f" [walker_latency]]
puts $figures [format "register_latency_mean_ps %.1f" [mean $registers]]
puts $figures [format "register_latency_min_ps %.1f" [tcl::mathfunc::min {*}$registers]]
puts $figures [format "register_latency_max_ps %.1f" [tcl::mathfunc::max {*}$registers]]
puts $figures [format "skew_to_walker_registers_ps %.1f" [expr {max([tcl::mathfunc::max {*}$registers] - $target, \
    $target - [tcl::mathfunc::min {*}$registers])}]]
puts $figures "clock_pads [llength $pads]"
close $figures
report_clock_latency > $reports/cts_latency.txt
report_clock_skew > $reports/cts_skew.txt

# port budgets follow the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_constraints [setting SDC_FILE]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin [setting HOLD_SLACK_MARGIN 0] -max_buffer_percent [setting REPAIR_BUFFER_PERCENT 20]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set figures [open $reports/cts_figures.txt a]
puts $figures [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $figures [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $figures [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $figures
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold_paths.txt
global_connect
check_supplies
stage_done 4_cts
