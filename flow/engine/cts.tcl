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

# clock wires are estimated on the tree's own layer, where one is named, not at the platform's mean of all layers
if {[setting CLOCK_WIRE_LAYER] ne ""} { set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER] }

# a clock gate stands where placement put its enable logic, which for the particle buffer is up to
# 130 um from its registers, and its gated tree then reached them 60 to 90 ps after the rest. Each
# gate farther than CLOCK_GATE_REACH from the median of its registers moves there before the tree
proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}
proc gate_sinks {inst} {
    set sinks {}
    foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$pin isOutputSignal]} continue
        lappend sinks [concat [[$pin getInst] getLocation] [list $pin]]
    }
    return $sinks
}

# registers split along the wider side of their box, at the widest gap of its middle part, until
# each group spans at most the limit
proc sink_groups {sinks limit} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $limit || [llength $sinks] < 4} { return [list $sinks] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set count [llength $sorted]
    set margin [expr {max(1, $count / 5)}]
    set cut $margin
    set widest -1
    for {set i $margin} {$i <= $count - $margin} {incr i} {
        set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    concat [sink_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] [sink_groups [lrange $sorted $cut end] $limit]
}

# a gate whose registers lie in groups farther apart than CLOCK_GATE_SPAN gets a copy for each
# further group, with the same inputs, so that no gated tree has to span the particle buffer
set gates_copied 0
if {[setting CLOCK_GATE_SPAN] ne ""} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
            [[$inst findITerm GCLK] getNet] ne "NULL"} { lappend gates $inst }
    }
    foreach inst $gates {
        set sinks [gate_sinks $inst]
        if {![llength $sinks]} continue
        set groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} \
            [sink_groups $sinks [dbu [setting CLOCK_GATE_SPAN]]]]
        set copy 0
        foreach group [lrange $groups 1 end] {
            incr copy
            set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$copy"]
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
                }
            }
            set net [odb::dbNet_create $block "[$inst getName]_gclk$copy"]
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                set pin [lindex $sink 2]
                $pin disconnect
                $pin connect $net
            }
            $clone setLocation [median [lmap sink $group { lindex $sink 0 }]] [median [lmap sink $group { lindex $sink 1 }]]
            $clone setPlacementStatus PLACED
            incr gates_copied
        }
    }
}
puts "clock: $gates_copied clock gate copies"

set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach pin [[$output getNet] getITerms] {
        if {[$pin isOutputSignal]} continue
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [median $xs]
    set y [median $ys]
    lassign [$inst getLocation] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > [dbu [setting CLOCK_GATE_REACH 20]]} {
        $inst setLocation $x $y
        incr gates_moved
    }
}
detailed_placement
estimate_parasitics -placement
puts "clock: $gates_moved clock gates moved to their registers"

# registers' trees for clk and hclk, balanced across their clock gates
clock_tree_synthesis -buf_list [setting CLOCK_TREE_BUFFERS] {*}[setting CTS_ARGS]
set_propagated_clock [all_clocks]

# spare flops are held from here on, each on a clk leaf behind buffers alone
if {[setting SPARES 0]} {
    source [file join [file dirname [info script]] spares.tcl]
    set spare_flops [spare_flops $block]
    foreach flop $spare_flops {
        set fault [engine_spare_clock_path $flop]
        if {$fault ne ""} { error "spare flop off a buffered clk leaf: $fault" }
    }
    set_dont_touch [get_cells [lmap flop $spare_flops { $flop getName }]]
    puts "spares: [llength $spare_flops] flops held, each on a clk leaf behind buffers alone"
}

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
proc register_latencies {clock} {
    set latencies {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            lappend latencies [get_property $pin arrival_max_rise]
        }
    }
    return $latencies
}
# the walker's own insertion from its slow view, at the slew that its clock pins see: the mean of its
# earliest and latest register arrivals
proc clock_tree_path {text type slew} {
    set table [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \x7b\s*values\("([^"]*)"\)} $type]
    if {![regexp $table $text -> template values]} { error "the walker view has no ${type}_clock_tree_path table" }
    set index [format {lu_table_template\(%s\) \x7b\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)} $template]
    if {![regexp $index $text -> slews]} { error "the walker view has no slew index for $template" }
    set slews [split $slews ,]
    set values [split $values ,]
    set slew [expr {min(max(double($slew), [lindex $slews 0]), [lindex $slews end])}]
    for {set step 1} {$step < [llength $slews] - 1 && $slew > [lindex $slews $step]} {incr step} {}
    set low [lindex $slews [expr {$step - 1}]]
    set share [expr {($slew - $low) / ([lindex $slews $step] - $low)}]
    expr {[lindex $values [expr {$step - 1}]] * (1 - $share) + [lindex $values $step] * $share}
}
proc walker_insertion {} {
    global walker_pins
    set file [open [setting WALKER_LIB]]
    set text [read $file]
    close $file
    set slew 0.0
    foreach pin $walker_pins {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set slew [expr {max($slew, [get_property [get_pins $name] slew_max_rise])}]
    }
    expr {([clock_tree_path $text min $slew] + [clock_tree_path $text max $slew]) / 2}
}

proc mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [expr {$sum / max(1, [llength $values])}]
}

# a register tree is delayed at its root until its mean latency meets the target
proc pad_tree {clock target} {
    global block pads
    set net [[$block findBTerm $clock] getNet]
    set pad_master [setting CLOCK_PAD_BUFFER BUFx4_ASAP7_75t_L]
    set pad_delay [setting CLOCK_PAD_DELAY 25]
    for {set round 0} {$round < 6} {incr round} {
        set registers [register_latencies $clock]
        puts [format "clock: %s round %d, registers %.1f to %.1f, mean %.1f, target %.1f" $clock $round \
            [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [mean $registers] $target]
        set stages [expr {int(floor(($target - [mean $registers]) / $pad_delay))}]
        if {$stages < 1} break
        set loads {}
        foreach pin [$net getITerms] {
            if {[[$pin getInst] getName] ne "clk_trunk_root"} { lappend loads "[[$pin getInst] getName]/[[$pin getMTerm] getName]" }
        }
        for {set stage 0} {$stage < $stages} {incr stage} {
            set pad [insert_buffer -buffer_cell $pad_master -load_pins [get_pins $loads] -load_pins_on_diff_nets \
                -buffer_name ${clock}_pad_${round}_$stage -net_name ${clock}_pad_${round}_$stage]
            lappend pads $pad
            set loads "[get_full_name $pad]/A"
        }
        detailed_placement
        estimate_parasitics -placement
        set pad_delay [expr {max(5.0, ([mean [register_latencies $clock]] - [mean $registers]) / $stages)}]
    }
}

# clk registers meet the walkers' pins plus their insertion
set pads {}
set insertion [walker_insertion]
puts [format "clock: walker pins %.1f ps, walker insertion %.1f ps from its slow view" [walker_latency] $insertion]
pad_tree clk [expr {[walker_latency] + $insertion}]

# where the registers' tree comes later, the trunk is delayed below its root so that the walkers'
# registers land on its mean; the limit keeps the walkers' latest register inside the insertion bar
set pin_target [expr {min([setting WALKER_PIN_LIMIT], [mean [register_latencies clk]] - $insertion)}]
set pad_delay [setting CLOCK_PAD_DELAY 25]
for {set round 0} {$round < 6} {incr round} {
    set before [walker_latency]
    puts [format "clock: trunk round %d, walker pins %.1f ps, target %.1f" $round $before $pin_target]
    set stages [expr {int(round(($pin_target - $before) / $pad_delay))}]
    if {$stages < 1} break
    set root_net [[[$block findInst clk_trunk_root] findITerm Y] getNet]
    set loads {}
    foreach pin [$root_net getITerms] {
        if {[$pin isInputSignal]} { lappend loads "[[$pin getInst] getName]/[[$pin getMTerm] getName]" }
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
        set pad [insert_buffer -buffer_cell [setting CLOCK_PAD_BUFFER BUFx4_ASAP7_75t_L] -load_pins [get_pins $loads] \
            -load_pins_on_diff_nets -buffer_name clk_trunk_pad_${round}_$stage -net_name clk_trunk_pad_${round}_$stage]
        lappend pads $pad
        set loads "[get_full_name $pad]/A"
    }
    detailed_placement
    estimate_parasitics -placement
    set pad_delay [expr {max(5.0, ([walker_latency] - $before) / $stages)}]
}

# hclk registers meet the clk registers, because in shift one tester clock enters at both ports: an
# early hclk tree would miss hold into the clk registers and at the AHB and scan outputs, whose
# budgets count from the clk registers' mean
pad_tree hclk [mean [register_latencies clk]]
set_dont_touch [concat $trunk_cells $pads]
set_dont_touch $trunk_nets

# clock budgets: port to walker pin, port to register, and skew against the walkers' registers
set registers [register_latencies clk]
set fabric [register_latencies hclk]
set target [expr {[walker_latency] + $insertion}]
set figures [open $reports/cts_figures.txt w]
puts $figures [format "walker_pin_latency_ps %.1f" [walker_latency]]
puts $figures [format "walker_insertion_ps %.1f" $insertion]
puts $figures [format "register_latency_mean_ps %.1f" [mean $registers]]
puts $figures [format "register_latency_min_ps %.1f" [tcl::mathfunc::min {*}$registers]]
puts $figures [format "register_latency_max_ps %.1f" [tcl::mathfunc::max {*}$registers]]
puts $figures [format "hclk_register_latency_ps %.1f to %.1f, mean %.1f" [tcl::mathfunc::min {*}$fabric] \
    [tcl::mathfunc::max {*}$fabric] [mean $fabric]]
puts $figures [format "skew_to_walker_registers_ps %.1f" [expr {max([tcl::mathfunc::max {*}$registers] - $target, \
    $target - [tcl::mathfunc::min {*}$registers])}]]
puts $figures "clock_pads [llength $pads]"
close $figures
report_clock_latency > $reports/cts_latency.txt
report_clock_skew > $reports/cts_skew.txt

# port budgets follow the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
read_modes {slow fast}
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin [setting HOLD_SLACK_MARGIN 0] -max_buffer_percent [setting REPAIR_BUFFER_PERCENT 20]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set figures [open $reports/cts_figures.txt a]
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $figures [format "%s_setup_wns_ps %.1f" $name [worst_slack -max -scene $name]]
    puts $figures [format "%s_hold_wns_ps %.1f" $name [worst_slack -min -scene $name]]
}
puts $figures [format "setup_tns_ps %.1f" [total_negative_slack -max]]
close $figures
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold_paths.txt
global_connect
check_supplies
stage_done 4_cts
