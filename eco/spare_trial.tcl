source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow common spares.tcl]

read_db [setting ECO_BASE]/6_final.odb
read_libraries slow
if {[setting LAYOUT_HOOK] ne "" && [file exists [setting LAYOUT_HOOK]]} { source [setting LAYOUT_HOOK] }
set ::clock_tree_built 1
read_constraints [setting SDC_FILE]
set_propagated_clock [all_clocks]
set_parasitic_model
set block [ord::get_db_block]
set report [open [setting TRIAL_REPORT] w]
proc say {text} { puts $text; puts $::report $text }

# the cone as the changed netlist gives it
set ::leaf_registers {}
set ::leaf_cells {}
proc leaf_register {name output} { lappend ::leaf_registers $name $output }
proc leaf_input {kind where} {}
proc leaf_cell {name master pins} { lappend ::leaf_cells [list $name $master $pins] }
source [setting LEAF_CONE]

proc function {master} { regsub {_ASAP7_75t_.*$} $master {} }
proc pin_net {block where} {
    set slash [string last / $where]
    set inst [$block findInst [string range $where 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "trial: no instance for $where" }
    [$inst findITerm [string range $where [expr {$slash + 1}] end]] getNet
}

# an input is taken from the copy of its net, through buffers and inverter pairs, whose driver or
# loads come nearest the point given, as the released change took it
proc net_copies {net} {
    set copies [list $net]
    set pending [list [list $net 0 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] current polarity depth
        set pending [lrange $pending 1 end]
        if {$depth >= 8} continue
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set master [[$term getInst] getMaster]
            if {![regexp {^(BUF|HB|INV)} [$master getName]] || [string match spare_* [[$term getInst] getName]]} continue
            set flip [expr {$polarity ^ [regexp {^INV} [$master getName]]}]
            set out [[$term getInst] findITerm Y]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            if {!$flip} { lappend copies [$out getNet] }
            lappend pending [list [$out getNet] $flip [expr {$depth + 1}]]
        }
    }
    return $copies
}
proc net_reach {net x y} {
    set best ""
    foreach term [$net getITerms] {
        lassign [spare_centre [$term getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}
proc nearest_copy {net x y} {
    set best ""
    foreach copy [net_copies $net] {
        set distance [net_reach $copy $x $y]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $copy $distance] }
    }
    return $best
}

# groups that hold every cell of the cone free, by the wire that they need to the cone's inputs
# and to the changed registers, Manhattan from the group's first cell; a group farther from a
# changed register than an x1 cell can drive within the slew limit comes last
set drive_reach [setting TRIAL_DRIVE_REACH 30]
set free {}
foreach inst [spare_cells $block] {
    if {[spare_state $inst] ne "free" || ![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
    dict lappend free [scan $group %d] $inst
}
set ends {}
foreach {register output} $::leaf_registers { lappend ends [spare_centre [$block findInst $register]] }
set inputs {}
foreach cell $::leaf_cells {
    foreach {pin target} [lindex $cell 2] {
        if {[lindex $target 0] eq "pin"} { dict set inputs [lindex $target 1] [pin_net $block [lindex $target 1]] }
    }
}
set ranked {}
dict for {group cells} $free {
    set pool $cells
    set wire 0
    set taken {}
    foreach cell $::leaf_cells {
        set want [function [lindex $cell 1]]
        set index [lsearch -exact [lmap inst $pool { function [[$inst getMaster] getName] }] $want]
        if {$index < 0} { set wire ""; break }
        lappend taken [lindex $pool $index]
        set pool [lreplace $pool $index $index]
    }
    if {$wire eq ""} continue
    lassign [spare_centre [lindex $taken 0]] gx gy
    set output 0
    foreach point [lrange $ends 0 [expr {[llength $::leaf_registers] / 2 - 1}]] {
        set output [expr {max($output, abs([lindex $point 0] - $gx) + abs([lindex $point 1] - $gy))}]
    }
    set wire $output
    set longest 0
    dict for {where net} $inputs {
        set distance [lindex [nearest_copy $net $gx $gy] 1]
        set wire [expr {$wire + $distance}]
        set longest [expr {max($longest, $distance)}]
    }
    lappend ranked [list $group $wire $taken [expr {[ord::dbu_to_microns $output] > $drive_reach}] $output $longest]
}
set ranked [lsort -integer -index 3 [lsort -integer -index 1 $ranked]]
set best [lindex $ranked 0]
foreach entry [lrange $ranked 0 3] {
    lassign $entry group wire taken far output longest
    say [format "group %d: %.1f um of wire in all, %.1f um from the cone to its register, %.1f um the longest input" \
        $group {*}[lmap value [list $wire $output $longest] { ord::dbu_to_microns $value }]]
}
if {$best eq ""} { error "trial: no group holds the whole cone free" }
lassign $best group wire taken
say "group $group taken"

# timing before, on placement estimates, then the cone moved onto the spares
estimate_parasitics -placement
set endpoints [lmap {register output} $::leaf_registers { get_pins $register/D }]
proc endpoint_slack {pins} { tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }] }
set before [endpoint_slack $endpoints]
set worst_before [worst_slack -max]

# the spares taken are released from dont_touch, as the change itself would do
set net_of {}
foreach inst $taken {
    $inst setDoNotTouch 0
    foreach term [$inst getITerms] { if {[$term getNet] ne "NULL"} { [$term getNet] setDoNotTouch 0 } }
}
foreach cell $::leaf_cells inst $taken {
    lassign $cell name master pins
    say [format "%s %s on %s (%s) at %.2f, %.2f um" $name [function $master] [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [spare_centre $inst] { ord::dbu_to_microns $value }]]
    foreach {pin target} $pins {
        set term [$inst findITerm $pin]
        if {[$term getNet] ne "NULL"} { $term disconnect }
        lassign $target kind where
        if {$kind eq "pin"} {
            lassign [spare_centre $inst] x y
            set net [lindex [nearest_copy [pin_net $block $where] $x $y] 0]
            if {$net ne [pin_net $block $where]} { say "  $pin taken from [$net getName] for $where" }
        } elseif {[dict exists $net_of $where]} {
            set net [dict get $net_of $where]
        } else {
            set net [odb::dbNet_create $block trial_$where]
            dict set net_of $where $net
        }
        $term connect $net
    }
}
foreach {register output} $::leaf_registers {
    set data [[$block findInst $register] findITerm D]
    $data disconnect
    $data connect [dict get $net_of $output]
}

estimate_parasitics -placement
set after [endpoint_slack $endpoints]
say [format "setup at SS on the changed registers: %.1f ps with the base's cone, %.1f ps on the spares" $before $after]
say [format "worst setup of the walker: %.1f ps before, %.1f ps after" $worst_before [worst_slack -max]]
with_output_to_variable path {
    report_checks -to $endpoints -path_delay max -fields {slew cap fanout} -digits 1
}
say $path
with_output_to_variable slews { report_check_types -max_slew -max_capacitance -violators }
say "slew and capacitance limits after the trial: [expr {[string trim $slews] eq "" ? "none exceeded" : $slews}]"
close $report
