proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

# every level's netlist, linked flat; a cell in no Liberty file stops the link
foreach lib [setting FLAT_LIBS] { read_liberty $lib }
foreach netlist [setting FLAT_NETLISTS] { read_verilog $netlist }
if {![link_design -no_black_boxes [setting FLAT_TOP]]} { error "[setting FLAT_TOP] does not link" }

# parasitics of the top, then of each block instance
read_spef [setting FLAT_TOP_SPEF]
set block_instances [setting FLAT_BLOCK_INSTANCES]
foreach instance $block_instances { read_spef -path $instance [setting FLAT_BLOCK_SPEF] }

set ::clock_tree_built 1
read_sdc [setting FLAT_SDC]
set_propagated_clock [all_clocks]

puts [format "flat setup_wns_ps %.2f" [worst_slack -max]]
puts [format "flat setup_tns_ps %.2f" [total_negative_slack -max]]
puts [format "flat hold_wns_ps %.2f" [worst_slack -min]]
puts [format "flat hold_tns_ps %.2f" [total_negative_slack -min]]

# clock pins of the SRAMs, found by the memory group of their Liberty cell
set memory_masters [lsort -unique [lmap cell [get_lib_cells -quiet -filter "is_memory" */*] { get_name $cell }]]
set srams {}
foreach master $memory_masters {
    set srams [concat $srams [get_cells -quiet -hierarchical -filter "ref_name == $master" *]]
}
puts "flat sram_cells [llength $srams] masters [join $memory_masters ,]"

set sram_pins [dict create]
set sram_arrivals [dict create]
set unclocked {}
foreach cell $srams {
    set pins [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {![llength $pins]} {
        lappend unclocked [get_full_name $cell]
        continue
    }
    foreach pin $pins {
        set pin_name [get_full_name $pin]
        dict set sram_pins $pin_name 1
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            lappend unclocked $pin_name
            continue
        }
        foreach clock $clocks {
            dict lappend sram_arrivals [get_name $clock] [list [get_property $pin arrival_max_rise] $pin_name]
        }
    }
}
puts "flat sram_unclocked [llength $unclocked] [lrange $unclocked 0 4]"

# clock arrival from the port at the SRAMs and at every register; clock gates are no registers
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[dict exists $sram_arrivals $name]} {
        set sorted [lsort -real -index 0 [dict get $sram_arrivals $name]]
        puts [format "flat sram %s pins %d earliest_ps %.2f latest_ps %.2f latest_pin %s earliest_pin %s" $name \
            [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted end 1] [lindex $sorted 0 1]]
    } else {
        puts "flat sram $name pins 0"
    }

    # the timer lists an SRAM with timing checks among the registers too, so it is counted once, as an SRAM
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set pin_name [get_full_name $pin]
        if {[dict exists $sram_pins $pin_name]} continue
        lappend arrivals [list [get_property $pin arrival_max_rise] $pin_name]
    }
    if {![llength $arrivals]} {
        puts "flat clock $name registers 0"
        continue
    }
    set sorted [lsort -real -index 0 $arrivals]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    puts [format "flat clock %s registers %d earliest_ps %.2f latest_ps %.2f latest_pin %s earliest_pin %s" \
        $name [llength $arrivals] [lindex $earliest 0] [lindex $latest 0] [lindex $latest 1] [lindex $earliest 1]]

    # the same split into the top's own registers and the blocks'
    set parts [dict create top {} blocks {}]
    foreach arrival $sorted {
        set part top
        foreach instance $block_instances {
            if {[string first "$instance/" [lindex $arrival 1]] == 0} { set part blocks; break }
        }
        dict lappend parts $part [lindex $arrival 0]
    }
    dict for {part times} $parts {
        if {[llength $times]} {
            puts [format "flat part %s %s registers %d earliest_ps %.2f latest_ps %.2f" $name $part [llength $times] \
                [lindex $times 0] [lindex $times end]]
        }
    }
}

# loaded nets that the parasitics leave out; unread outputs of macros and tie cells need none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s*(\S+/\S+|\S+)\s*$} $line -> name] || [string match "Found*" $line]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    if {![llength $driver]} {
        lappend unannotated "unresolved:$name"
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} { lappend unannotated [get_full_name $net] }
}
puts "flat unannotated_loaded_nets [llength $unannotated] [lrange $unannotated 0 4]"
set listing [open [setting FLAT_REPORTS]_unannotated.txt w]
puts $listing [join $unannotated "\n"]
close $listing
report_checks -path_delay max -digits 1 > [setting FLAT_REPORTS]_setup.txt
report_checks -path_delay min -digits 1 > [setting FLAT_REPORTS]_hold.txt
puts "flat done"
