source [file join [file dirname [info script]] .. flow common setup.tcl]

read_db [setting ECO_BASE]/6_final.odb
set block [ord::get_db_block]

# the base as it was signed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set ::changed {}
set ::gained {}
set ::lost {}
set ::fresh {}
proc mark {net} {
    if {$net eq "NULL" || [$net isSpecial]} return
    dict set ::changed [$net getName] $net
}
proc find_pin {where} {
    set slash [string last / $where]
    set inst [[ord::get_db_block] findInst [string range $where 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "metal: no instance for $where" }
    set pin [$inst findITerm [string range $where [expr {$slash + 1}] end]]
    if {$pin eq "NULL"} { error "metal: no pin $where" }
    return $pin
}
proc tie_cell {inst} { regexp {^TIE(HI|LO)} [[$inst getMaster] getName] }
proc tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [tie_cell [$term getInst]]} { return 1 }
    }
    return 0
}
proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] { if {[$term isInputSignal]} { incr count } }
    return $count
}
proc attach {term net} {
    set old [$term getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        mark $old
        dict set ::lost [$old getName] 1
        $term disconnect
    }
    $term connect $net
    mark $net
    dict lappend ::gained [$net getName] "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# the edits: spares take the cone's gates, and the changed register its new data net
set ::spare_edits {}
set ::register_edits {}
proc leaf_spare {name master pins} { lappend ::spare_edits [list $name $master $pins] }
proc leaf_register {name net} { lappend ::register_edits $name $net }
if {[setting LEAF_EDITS] ne ""} { source [setting LEAF_EDITS] }

proc target_net {target} {
    lassign $target kind where
    switch $kind {
        net {
            set net [[ord::get_db_block] findNet $where]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] $where]
                dict set ::fresh $where 1
            }
            return $net
        }
        pin {
            set net [[find_pin $where] getNet]
            if {$net eq "NULL"} { error "metal: $where is not connected" }
            return $net
        }
        default { error "metal: unknown target kind $kind" }
    }
}

set used {}
foreach edit $::spare_edits {
    lassign $edit name master pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "metal: no spare $name" }
    if {[[$inst getMaster] getName] ne $master} { error "metal: spare $name is [[$inst getMaster] getName], not $master" }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isInputSignal] && ![tie_net $net]} { error "metal: spare $name is in use, its [[$term getMTerm] getName] is on [$net getName]" }
        if {[$term isOutputSignal] && $net ne "NULL" && [sink_count $net]} { error "metal: spare $name is in use, it drives [$net getName]" }
    }
    $inst setDoNotTouch 0
    foreach {pin target} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} { error "metal: $master has no pin $pin" }
        set net [target_net $target]
        if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
        set old [$term getNet]
        if {$old ne "NULL" && [$old isDoNotTouch]} { $old setDoNotTouch 0 }
        attach $term $net
    }
    $inst setDoNotTouch 1
    lappend used $name
    puts "metal: spare $name ($master) takes [join [dict keys $pins] ,]"
}

set cut {}
foreach {register net_name} $::register_edits {
    set inst [$block findInst $register]
    if {$inst eq "NULL"} { error "metal: no register $register in the base" }
    set data [$inst findITerm D]
    lappend cut [$data getNet]
    attach $data [target_net [list net $net_name]]
}

# gates that no longer drive anything keep their place and have their inputs tied low at the
# nearest tie cell of the base, so that no floating input is left; their own inputs may then free
# others. A spare group's tie cells are left out, since their loads are bounded by the group's own
proc nearest_tie {inst} {
    lassign [$inst getLocation] x y
    set best ""
    foreach other [[ord::get_db_block] getInsts] {
        if {![regexp {^TIELO} [[$other getMaster] getName]] || [string match spare_* [$other getName]]} continue
        foreach term [$other getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            lassign [$other getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [$term getNet]] }
        }
    }
    if {$best eq ""} { error "metal: no tie cell to tie off [$inst getName]" }
    return [lindex $best 1]
}
set tied {}
set pending $cut
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net isSpecial] || [sink_count $net]} continue
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [tie_cell $inst] || [lsearch -exact $tied [$inst getName]] >= 0} continue
        set busy 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [sink_count [$pin getNet]]} { set busy 1 }
        }
        if {$busy} continue
        set tie [nearest_tie $inst]
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] isSpecial]} continue
            set input [$pin getNet]
            attach $pin $tie
            if {[lsearch -exact $pending $input] < 0} { lappend pending $input }
        }
        lappend tied [$inst getName]
        puts "metal: [$inst getName] ([$master getName]) drives nothing now, inputs tied to [$tie getName]"
    }
}

foreach name [split [setting LEAF_REROUTE_NETS] " "] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal: no net $name" }
    mark $net
    dict set ::fresh $name 1
}

# no cell added, removed, resized or moved
set count 0
foreach inst [$block getInsts] {
    incr count
    set name [$inst getName]
    if {![dict exists $before $name]} { error "metal: $name was added" }
    lassign [dict get $before $name] location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { error "metal: $name moved" }
    if {[[$inst getMaster] getName] ne $master} { error "metal: $name was resized" }
}
if {$count != [dict size $before]} { error "metal: [expr {[dict size $before] - $count}] cells were removed" }

# a net that only gains pins keeps its wires and is extended to them. A net that loses pins keeps
# its wires above the change's layers and is routed anew below them, since a wire left on a pin
# that changed nets would short the two; so are new nets and those named to be rerouted, bare
set handle [open [setting LEAF_CHANGE_NETS] w]
set counts {route 0 extend 0 lower 0}
dict for {name net} $::changed {
    set wire [$net getWire]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "metal: $name has $pins pin and stays bare"
    } elseif {$wire eq "NULL" || [dict exists $::fresh $name]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts $handle "$name route"
        dict incr counts route
    } elseif {[dict exists $::lost $name]} {
        puts $handle "$name lower"
        dict incr counts lower
    } else {
        puts $handle [join [concat [list $name extend] [dict get $::gained $name]] " "]
        dict incr counts extend
    }
}
close $handle
puts "metal: [dict get $counts route] nets routed anew, [dict get $counts extend] extended to new pins, [dict get $counts lower] routed anew below the change's top layer"
puts "metal: [llength $used] spares used, [llength $tied] gates tied off, [dict size $::changed] nets changed"
write_def [setting LEAF_PATCH_DEF]
