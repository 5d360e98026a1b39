source [file join [file dirname [info script]] .. common setup.tcl]
read_stage 2_2_scan

# first placement, by wire length alone, to order the top segments
global_placement -density [setting PLACE_DENSITY 0.55] -random_seed [setting PLACE_SEED 1]

set block [ord::get_db_block]
set chains [setting SCAN_CHAINS 16]
set band [ord::microns_to_dbu [setting SCAN_ORDER_BAND 10.0]]

# top scan flops by clock, each list in a serpentine over vertical bands from east to west, so that
# every run of clk flops ends toward the west strip, where the hclk flops and the scan outputs are;
# the flops behind one clock gate stay together at their mean place, because a link between two
# branches of the tree sees their skew and needs hold buffers
proc serpentine {insts band} {
    set groups {}
    foreach inst $insts {
        set net [[$inst findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        set key [$inst getName]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} { set key [$net getName] }
        dict lappend groups $key $inst
    }
    set keyed {}
    dict for {key members} $groups {
        set x 0
        set y 0
        set sorted {}
        foreach inst $members {
            lassign [$inst getLocation] member_x member_y
            incr x $member_x
            incr y $member_y
            lappend sorted [list $member_x $member_y $inst]
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        set column [expr {-($x / $band)}]
        set members [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $sorted]] { lindex $entry 2 }]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $members]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered {*}[lindex $entry 2] }
    return $ordered
}

set fabric {}
foreach cell [all_registers -clock hclk] {
    dict set fabric [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $fabric [$inst getName]]} { lappend fabric_flops $inst } else { lappend core_flops $inst }
}

proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $pin connect $net
    }
    return $net
}

set core_flops [serpentine $core_flops $band]
set fabric_flops [serpentine $fabric_flops $band]
puts "scan: [llength $core_flops] clk and [llength $fabric_flops] hclk flops at the top"
if {[llength $core_flops] < $chains} { error "too few clk scan flops for $chains chains" }

# chains leave the walkers for the top segment; they are taken in the order of their walkers from
# east to west so that each segment lies near its walker's column
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { error "no port scan_out\[$chain\]" }
    set net [$port getNet]
    set source_x 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set source_x [lindex [[$pin getInst] getLocation] 0] }
    }
    lappend order [list $source_x $chain]
}
set order [lmap entry [lsort -integer -decreasing -index 0 $order] { lindex $entry 1 }]


# each chain runs through its clk flops, then its hclk flops, so that it crosses from clk to hclk once, at its end
set buffer_master [[ord::get_db] findMaster [setting SCAN_OUT_BUFFER BUFx2_ASAP7_75t_R]]
set index 0
foreach chain $order {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set previous [$port getNet]
    $port disconnect
    $previous rename "scan_link_$chain"
    set segment {}
    foreach {flops count} [list $core_flops [llength $core_flops] $fabric_flops [llength $fabric_flops]] {
        set first [expr {$index * $count / $chains}]
        set last [expr {($index + 1) * $count / $chains - 1}]
        lappend segment {*}[lrange $flops $first $last]
    }
    # a chain that ends on a synchronizer's first stage would leave it driving the port buffer
    set last_inst [lindex $segment end]
    foreach pattern [setting SCAN_NOT_LAST] {
        if {[llength $segment] > 1 && [string match $pattern [$last_inst getName]]} {
            set segment [linsert [lrange $segment 0 end-1] end-1 $last_inst]
        }
    }
    foreach inst $segment {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $previous
        set previous [output_net $block $inst]
    }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    puts "scan chain $chain: [llength $segment] top flops"
    incr index
}

global_connect
stage_done 3_1_stitch
