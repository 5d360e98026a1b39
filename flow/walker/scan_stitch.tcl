source [file join [file dirname [info script]] .. common setup.tcl]
read_stage 2_2_scan

# first placement, by wire length alone, to order the chains
global_placement -density [setting PLACE_DENSITY 0.60] -skip_io

# chains follow a serpentine over bands of the core, cut into equal runs
set block [ord::get_db_block]
set band [ord::microns_to_dbu [setting SCAN_ORDER_BAND 10.0]]
set keyed {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

set chains [setting SCAN_CHAINS 4]

# each chain may start at the flop nearest its scan input pin, so that the path from the engine's
# scan input into the walker ends at a flop beside the pin
set heads {}
if {[setting SCAN_HEAD_AT_PIN 0]} {
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} { error "no port scan_in\[$chain\]" }
        set box [$port getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest -1
        set best 0
        for {set index 0} {$index < [llength $ordered]} {incr index} {
            lassign [[lindex $ordered $index] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest < 0 || $distance < $best} {
                set nearest $index
                set best $distance
            }
        }
        lappend heads [lindex $ordered $nearest]
        set ordered [lreplace $ordered $nearest $nearest]
        puts [format "scan chain %d: head %s %.1f um from its input pin" $chain [[lindex $heads end] getName] \
            [ord::dbu_to_microns $best]]
    }
}

set count [llength $ordered]
if {$count < $chains} { error "only $count scan flops for $chains chains" }

proc net_of_port {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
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

set buffer_master [[ord::get_db] findMaster [setting SCAN_OUT_BUFFER BUFx2_ASAP7_75t_R]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [net_of_port $block "scan_in\[$chain\]"]
    set members [lrange $ordered $first $last]
    if {[llength $heads]} { set members [linsert $members 0 [lindex $heads $chain]] }
    foreach inst $members {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $previous
        set previous [output_net $block $inst]
    }

    # the RTL ties scan_out low; its driver now takes the chain's last flop instead
    set out_net [net_of_port $block "scan_out\[$chain\]"]
    foreach driver [$out_net getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        set inputs {}
        foreach pin [$cell getITerms] { if {[$pin isInputSignal]} { lappend inputs $pin } }
        if {[llength $inputs] == 1} {
            set input [lindex $inputs 0]
            $input disconnect
            $input connect $previous
        } else {
            $driver disconnect
            set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $out_net
        }
    }
    puts "scan chain $chain: [llength $members] flops"
}

# tie cells that fed only the scan outputs go
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$pin isOutputSignal]} { incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] }
    }
    if {$loads == 0} {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$pin isOutputSignal]} { $pin disconnect; odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
    }
}

global_connect
stage_done 3_1_stitch
