source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
read_stage 3_place {slow fast}
if {[setting LAYOUT_HOOK] ne "" && [file exists [setting LAYOUT_HOOK]]} { source [setting LAYOUT_HOOK] }

# the layout leaves scan_en free, so that hold repair sees the shift paths as well
proc free_scan_enable {} { unset_case_analysis [get_ports scan_en] }
free_scan_enable

set block [ord::get_db_block]
set reports [setting REPORTS_DIR [setting RESULTS_DIR]]
file mkdir $reports

# clock wires are estimated on M5, where the tree runs, not at the platform's mean of all layers
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER M5]

# the SRAM clock pins come off clk, so that the builder makes no separate macro tree
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach pin [$clock_net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} { lappend sram_pins $pin }
}
if {[llength $sram_pins] != 5} { error "clk reaches [llength $sram_pins] SRAM clock pins, not 5" }
foreach pin $sram_pins { $pin disconnect }

clock_tree_synthesis -buf_list [setting CLOCK_BUFFERS] -root_buf [setting CLOCK_ROOT_BUFFER] {*}[setting CTS_ARGS]
set_propagated_clock [all_clocks]

# leaf buffers of the register tree that reach clk through buffers alone, since the SRAMs take
# the ungated clock
proc ungated {buffer clock_net} {
    while {[string match BUF* [[$buffer getMaster] getName]]} {
        set net [[$buffer findITerm A] getNet]
        if {$net eq $clock_net} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set buffer [$driver getInst]
    }
    return 0
}

# spare flops: held from here on, each on a leaf that reaches clk through buffers alone
if {[setting SPARES 0]} {
    source [file join [file dirname [info script]] .. common spares.tcl]
    set spare_flops [spare_flops $block]
    foreach flop $spare_flops {
        set net [[$flop findITerm CLK] getNet]
        if {$net eq $clock_net} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![ungated [$driver getInst] $clock_net]} {
            error "spare flop [$flop getName] is clocked through [$net getName], which does not reach clk through buffers alone"
        }
    }
    set_dont_touch [get_cells [lmap flop $spare_flops { $flop getName }]]
    puts "spares: [llength $spare_flops] flops held, each on a leaf that reaches clk through buffers alone"
}

set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || [dict exists $leaf_buffers [[$driver getInst] getName]]} continue
    if {[ungated [$driver getInst] $clock_net]} { dict set leaf_buffers [[$driver getInst] getName] [$driver getInst] }
}
if {![dict size $leaf_buffers]} { error "no leaf buffer of the register tree reaches clk through buffers alone" }

# each SRAM clock pin gets a buffer of its own beside it, driven by the net that feeds the nearest
# leaf buffer, so that it sees about the latency of the registers
proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }
set sram_buffer [[ord::get_db] findMaster [setting SRAM_CLOCK_BUFFER BUFx4f_ASAP7_75t_L]]
set sram_buffers {}
foreach pin $sram_pins {
    lassign [centre [$pin getBBox]] x y
    set nearest ""
    set best 1e30
    dict for {name leaf} $leaf_buffers {
        lassign [centre [$leaf getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} { set best $distance; set nearest $leaf }
    }
    set parent [[$nearest findITerm A] getNet]
    set name [regsub -all {[^A-Za-z0-9_]} [[$pin getInst] getName] _]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lappend sram_buffers [list $pin $buffer]
}
global_connect
detailed_placement
estimate_parasitics -placement

# an SRAM buffer whose pin comes later than the registers moves up the tree, one level at a time
proc register_mean {block} {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}
proc pin_latency {pin} { get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise }
for {set level 0} {$level < 3} {incr level} {
    set mean [register_mean $block]
    set moved 0
    foreach entry $sram_buffers {
        lassign $entry pin buffer
        set input [[$buffer findITerm A] getNet]
        set driver [$input getFirstOutput]
        if {[pin_latency $pin] - $mean < [setting SRAM_CLOCK_LATE 8] || $driver eq "NULL"} continue
        set above [[[$driver getInst] findITerm A] getNet]
        if {$above eq $clock_net || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $above
        incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
}
set mean [register_mean $block]
foreach entry $sram_buffers {
    lassign $entry pin buffer
    puts [format "clock: %s/clk on its own buffer from %s, %.1f ps against the registers' mean of %.1f ps" \
        [[$pin getInst] getName] [[[$buffer findITerm A] getNet] getName] [expr {[pin_latency $pin] - $mean}] $mean]
}

# port budgets follow the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_constraints [setting SDC_FILE]
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -hold -setup_margin [setting SETUP_SLACK_MARGIN 0] -hold_margin [setting HOLD_SLACK_MARGIN 3]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_macros
global_connect
check_supplies
check_constrained
stage_done 4_cts
write_sdc [setting RESULTS_DIR]/4_cts.sdc
source [file join [file dirname [info script]] .. common clock_report.tcl]
