source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow common checks.tcl]

read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] { read_lef $lef }
read_def [setting LEAF_SPLICED_DEF]
read_libraries {slow fast}
if {[setting LAYOUT_HOOK] ne "" && [file exists [setting LAYOUT_HOOK]]} { source [setting LAYOUT_HOOK] }
set ::clock_tree_built 1
read_constraints [setting SDC_FILE]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_parasitic_model

set block [ord::get_db_block]
check_placement -verbose
check_macros
check_supplies

# the spliced wiring of the change's nets, by metal
set handle [open [setting LEAF_CHANGE_NETS]]
set change {}
foreach line [split [string trim [read $handle]] "\n"] {
    set name [lindex [regexp -all -inline {\S+} $line] 0]
    if {$name eq ""} continue
    if {[$block findNet $name] eq "NULL"} { error "metal: no net $name in the spliced layout" }
    lappend change $name
}
close $handle
if {![llength $change]} { error "metal: the change names no net" }
# a tie net routed anew below the top layer may close a loop through its kept upper metal, which
# joined two of its cuts; the loop carries a constant and is left, every other fault is not
proc tie_driven {name} {
    foreach term [[[ord::get_db_block] findNet $name] getITerms] {
        if {[$term isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$term getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
source [setting WIRING_PROCS]
set faults {}
foreach fault [wiring_faults $change] {
    if {[lindex $fault 0] eq "Loop" && [tie_driven [lindex $fault 1]]} {
        puts "metal: left on a tie net: $fault"
    } else {
        puts "metal: $fault"
        lappend faults $fault
    }
}
if {[llength $faults]} { error "metal: [llength $faults] wiring faults on the change's nets after the splice" }
puts "metal: the change's [llength $change] nets read back whole"
set violations [layout_violations [setting REPORTS_DIR]/metal_read_drc.rpt]
if {$violations} { error "metal: $violations rule violations in the spliced layout" }
puts "metal: no rule violation in the spliced layout"

# spares stay dont_touch, used or free, and the spare list after the change marks the used ones
proc tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$term getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
proc tie_cell_of {inst} { regexp {^TIE(HI|LO)} [[$inst getMaster] getName] }
# a spare flop is on the clock and in a scan chain from the start, so only its data input tells
proc spare_used {inst} {
    if {[[$inst getMaster] isSequential]} { return [expr {![tie_net [[$inst findITerm D] getNet]]}] }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$term isInputSignal] && ![tie_net $net]} { return 1 }
        if {[$term isOutputSignal] && ![tie_net $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 1 }
    }
    return 0
}
# the spare list holds names and numbers alone, so a plain split on commas reads it
proc csv_fields {line} {
    if {[string first \" $line] >= 0} { error "metal: quoted field in the spare list: $line" }
    return [lmap field [split $line ,] { string trim $field }]
}
if {[setting LEAF_SPARE_LIST] ne ""} {
    set handle [open [setting LEAF_SPARE_LIST]]
    set header [csv_fields [gets $handle]]
    set rows {}
    while {[gets $handle line] >= 0} { if {[string trim $line] ne ""} { lappend rows [csv_fields $line] } }
    close $handle
    set name_column [lsearch -exact $header instance]
    set state_column [lsearch -regexp $header {^(state|status|free/used|use)$}]
    if {$name_column < 0 || $state_column < 0} { error "metal: the spare list has no instance or state column" }
    set out [open [setting RESULTS_DIR]/spares.csv w]
    puts $out [join $header ,]
    set used 0
    foreach row $rows {
        set inst [$block findInst [lindex $row $name_column]]
        if {$inst eq "NULL"} { error "metal: spare [lindex $row $name_column] is not in the layout" }
        $inst setDoNotTouch 1
        set state [expr {[spare_used $inst] ? "used" : "free"}]
        if {$state eq "used" && [lindex $row $state_column] ne "used"} { incr used }
        puts $out [join [lreplace $row $state_column $state_column $state] ,]
    }
    close $out
    puts "metal: [llength $rows] spares dont_touch, $used taken by the change"

    # the DEF keeps no dont_touch, so the spare groups' tie nets are held again, as in the base
    set held_ties 0
    foreach row $rows {
        set inst [$block findInst [lindex $row $name_column]]
        if {![tie_cell_of $inst]} continue
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            [$term getNet] setDoNotTouch 1
            incr held_ties
        }
    }
    if {!$held_ties} { error "metal: the spare list names no tie cell with a net" }
    puts "metal: $held_ties spare tie nets dont_touch"
}

# the database goes out before extraction, which drops the router's patches
stage_done 5_2_eco
extract_parasitics -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
write_spef [setting RESULTS_DIR]/5_2_eco.spef
read_spef [setting RESULTS_DIR]/5_2_eco.spef

foreach register [setting LEAF_REGISTERS] {
    set data [get_pins -quiet "[string map {\\ {}} $register]/D"]
    if {![llength $data]} { error "metal: no data pin on $register" }
    report_checks -through $data -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
    report_checks -through $data -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout}
    set setup [get_property [lindex [find_timing_paths -through $data -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through $data -path_delay min -corner fast] 0] slack]
    puts [format "metal: %s setup %.1f ps at SS, hold %.1f ps at FF" $register $setup $hold]
    # the changed register's own paths are judged here, so that a change that misses is stopped
    # before the views and sign-off; the margin is 0 unless set
    set margin [setting LEAF_REGISTER_MARGIN 0]
    if {$setup < $margin || $hold < $margin} {
        error [format "metal: the changed register %s misses its margin of %s ps (setup %.1f, hold %.1f)" $register $margin $setup $hold]
    }
}
puts [format "metal: routed setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
