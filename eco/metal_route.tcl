source [file join [file dirname [info script]] .. flow common setup.tcl]

# scratch session: the patched layout from its DEF, since routing a database read with read_db
# stops the router, and only the change's wiring left to route
read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] { read_lef $lef }
read_def [setting LEAF_PATCH_DEF]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports [setting REPORTS_DIR]
set bottom [setting LEAF_ROUTE_BOTTOM M2]
set top [setting LEAF_ROUTE_TOP M3]
source [setting WIRING_PROCS]

# nets routed anew, nets that keep their wires and gain the pins listed after them, and nets that
# keep their wires above the change's layers and are routed anew below them
set handle [open [setting LEAF_CHANGE_NETS]]
set route {}
set extend {}
set lower {}
foreach line [split [string trim [read $handle]] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    set pins [lassign $words name mode]
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal: no net $name in the patched layout" }
    switch $mode {
        route { dict set route $name $net }
        extend {
            if {![llength $pins]} { error "metal: net $name gains no pin" }
            dict set extend $name $pins
        }
        lower { dict set lower $name $net }
        default { error "metal: net $name has no mode route, extend or lower" }
    }
}
close $handle
if {![dict size $route] && ![dict size $extend] && ![dict size $lower]} { error "metal: the change names no net" }

proc level {layer} {
    if {[$layer getType] eq "ROUTING"} { return [expr {2 * [$layer getRoutingLevel]}] }
    set below [$layer getLowerLayer]
    return [expr {$below eq "NULL" ? 0 : 2 * [$below getRoutingLevel] + 1}]
}
set bottom_level [level [$tech findLayer $bottom]]
set top_level [level [$tech findLayer $top]]

proc wire_shapes {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $found }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend found [list via $via $box]
        } else {
            lappend found [list wire [$shape getTechLayer] $box]
        }
    }
    odb::delete_dbWireShapeItr $shapes
    return $found
}

# a held net keeps its wires as special shapes of the same size, which the router takes as fixed
# metal of another net and cannot move; one shape may be left out
proc hold_net {net {left_out {}}} {
    set shapes [wire_shapes $net]
    if {[llength $shapes]} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {$shape eq $left_out} continue
            lassign $shape kind object box
            lassign $box x0 y0 x1 y1
            if {$kind eq "via"} {
                set via_box [$object getBBox]
                odb::dbSBox_create $swire $object [expr {$x0 - [$via_box xMin]}] [expr {$y0 - [$via_box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire $object $x0 $y0 $x1 $y1 NONE
            }
        }
        odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
}

# a net that gains pins keeps all its wires: the new pins go to a branch net of their own, whose
# other pin is the kept wire nearest them on the change's layers, left out of the held shapes;
# the branch's wiring then joins the net's in the splice
proc find_term {where} {
    set slash [string last / $where]
    set inst [[ord::get_db_block] findInst [string range $where 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "metal: no instance for $where" }
    set term [$inst findITerm [string range $where [expr {$slash + 1}] end]]
    if {$term eq "NULL"} { error "metal: no pin $where" }
    return $term
}
set branches {}
set junctions [open [setting LEAF_JUNCTIONS] w]
dict for {name pins} $extend {
    set net [$block findNet $name]
    set terms [lmap pin $pins { find_term $pin }]
    set cx 0
    set cy 0
    foreach term $terms {
        set box [$term getBBox]
        incr cx [expr {([$box xMin] + [$box xMax]) / 2 / [llength $terms]}]
        incr cy [expr {([$box yMin] + [$box yMax]) / 2 / [llength $terms]}]
    }
    set best {}
    foreach shape [wire_shapes $net] {
        lassign $shape kind layer box
        if {$kind ne "wire" || [level $layer] < $::bottom_level || [level $layer] > $::top_level} continue
        lassign $box x0 y0 x1 y1
        if {max($x1 - $x0, $y1 - $y0) < 2 * [$layer getWidth]} continue
        set distance [expr {max(0, $x0 - $cx, $cx - $x1) + max(0, $y0 - $cy, $cy - $y1)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $shape] }
    }
    if {![llength $best]} { error "metal: $name has no wire on $bottom to $top for its new pins to join" }
    lassign $best distance junction
    hold_net $net $junction

    set branch [odb::dbNet_create $block "$name.branch"]
    foreach term $terms {
        if {[$term getNet] ne $net} { error "metal: [lindex $pins 0] is not on $name" }
        $term disconnect
        $term connect $branch
    }
    set port [odb::dbBTerm_create $branch "$name.junction"]
    $port setIoType INOUT
    set pin [odb::dbBPin_create $port]
    lassign [lindex $junction 2] x0 y0 x1 y1
    odb::dbBox_create $pin [lindex $junction 1] $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
    dict set branches "$name.branch" $branch
    puts $junctions "$name [[lindex $junction 1] getName] $x0 $y0 $x1 $y1"
    puts [format "metal: %s joins its kept wire on %s at %.3f %.3f, %.3f um from its new pins" $name \
        [[lindex $junction 1] getName] [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] \
        [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] [ord::dbu_to_microns $distance]]
}

proc find_group {index} {
    upvar group group
    while {[lindex $group $index] != $index} { set index [lindex $group $index] }
    return $index
}

# a net routed anew below the top layer keeps its wires above as held metal of a net of its own,
# less the cuts from the top layer up; each such cut becomes a pin of the net on the top layer
set top_layer [$tech findLayer $top]
dict for {name net} $lower {
    set upper {}
    set cuts {}
    foreach shape [wire_shapes $net] {
        lassign $shape kind object box
        set layer [expr {$kind eq "via" ? [$object getTopLayer] : $object}]
        if {[level $layer] <= $top_level} continue
        if {$kind eq "via" && [$object getBottomLayer] eq $top_layer} {
            lappend cuts $shape
        } else {
            lappend upper $shape
        }
    }
    odb::dbWire_destroy [$net getWire]
    if {[llength $upper]} {
        set held_net [odb::dbNet_create $block "$name.upper"]
        set swire [odb::dbSWire_create $held_net ROUTED]
        foreach shape $upper {
            lassign $shape kind object box
            lassign $box x0 y0 x1 y1
            if {$kind eq "via"} {
                set via_box [$object getBBox]
                odb::dbSBox_create $swire $object [expr {$x0 - [$via_box xMin]}] [expr {$y0 - [$via_box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire $object $x0 $y0 $x1 $y1 NONE
            }
        }
        $held_net setSpecial
    }
    # cuts that the kept metal already joins make one pin, so that the new wiring adds no loop
    set pieces [concat $cuts $upper]
    set group {}
    for {set index 0} {$index < [llength $pieces]} {incr index} { lappend group $index }
    for {set first 0} {$first < [llength $pieces]} {incr first} {
        lassign [lindex $pieces $first] kind object box
        set layers [expr {$kind eq "via" ? [list [$object getBottomLayer] [$object getTopLayer]] : [list $object]}]
        lassign $box ax0 ay0 ax1 ay1
        for {set second [expr {$first + 1}]} {$second < [llength $pieces]} {incr second} {
            lassign [lindex $pieces $second] other_kind other box_b
            set other_layers [expr {$other_kind eq "via" ? [list [$other getBottomLayer] [$other getTopLayer]] : [list $other]}]
            set shared 0
            foreach layer $layers { if {$layer ne $top_layer && [lsearch -exact $other_layers $layer] >= 0} { set shared 1 } }
            lassign $box_b bx0 by0 bx1 by1
            if {$shared && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                lset group [find_group $second] [find_group $first]
            }
        }
    }
    set half [expr {[$top_layer getWidth] / 2}]
    set ports {}
    for {set index 0} {$index < [llength $cuts]} {incr index} {
        set root [find_group $index]
        if {![dict exists $ports $root]} {
            set port [odb::dbBTerm_create $net "$name.junction.[dict size $ports]"]
            $port setIoType INOUT
            set pin [odb::dbBPin_create $port]
            $pin setPlacementStatus PLACED
            dict set ports $root $pin
        }
        lassign [lindex $cuts $index 2] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        odb::dbBox_create [dict get $ports $root] $top_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        puts $junctions "$name $top [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
    }
    puts "metal: $name keeps [llength $upper] shapes above $top, joined at [llength $cuts] cuts as [dict size $ports] pins, and is routed anew below"
}
close $junctions

set routed [dict merge $route $branches $lower]

# clock wires get a keep-out of routing obstructions on the change's layers that run their way,
# beside them on their own layer and beneath them from up to two layers above, so that no new wire
# runs along them: a new neighbour adds capacitance to a clock net, moves the clock at its
# registers, and through the timing windows of their nets moves the crosstalk terms of the
# walker's port arcs in its views; the clock's own metal stays as it was
set keep_out [ord::microns_to_dbu [setting LEAF_CLOCK_KEEP_OUT 0]]
set obstructions 0
set skipped 0
if {$keep_out > 0} {
    # the change's pins and junctions, grown by the keep-out and a margin, get none, so that the
    # router still reaches them
    set reach [expr {$keep_out + [ord::microns_to_dbu [setting LEAF_CLOCK_KEEP_OUT_PIN 0.5]]}]
    set span [ord::microns_to_dbu [setting LEAF_CLOCK_KEEP_OUT_SPAN 30]]
    set pin_boxes {}
    dict for {name net} $routed {
        foreach term [$net getITerms] {
            set box [$term getBBox]
            lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set change_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [level $layer] >= $bottom_level && [level $layer] <= $top_level} {
            lappend change_layers $layer
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [dict exists $routed [$net getName]]} continue
        foreach shape [wire_shapes $net] {
            lassign $shape kind layer box
            if {$kind ne "wire" || [level $layer] < $bottom_level || [level $layer] > $top_level + 4} continue
            lassign $box x0 y0 x1 y1
            set near 0
            set within 0
            foreach pin_box $pin_boxes {
                lassign $pin_box px0 py0 px1 py1
                if {$px0 - $reach <= $x1 && $x0 <= $px1 + $reach && $py0 - $reach <= $y1 && $y0 <= $py1 + $reach} {
                    set near 1
                }
                if {$px0 - $span <= $x1 && $x0 <= $px1 + $span && $py0 - $span <= $y1 && $y0 <= $py1 + $span} {
                    set within 1
                }
            }
            if {!$within} continue
            if {$near} {
                incr skipped
                continue
            }
            foreach below $change_layers {
                if {$below ne $layer && [$below getDirection] ne [$layer getDirection]} continue
                odb::dbObstruction_create $block $below [expr {$x0 - $keep_out}] [expr {$y0 - $keep_out}] \
                    [expr {$x1 + $keep_out}] [expr {$y1 + $keep_out}]
                incr obstructions
            }
        }
    }
}
puts [format "metal: %d keep-outs of %.3f um along clock wires on %s to %s and beneath them, %d clock wires near the change's pins left open" \
    $obstructions [ord::dbu_to_microns $keep_out] $bottom $top $skipped]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    hold_net $net
    incr held
}
dict for {name net} $route {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal: $held nets held as special wiring, [dict size $route] nets and [dict size $branches] branches to route on $bottom to $top"

set_routing_layers -signal $bottom-$top
global_route -congestion_report_file $reports/metal_congestion.rpt -verbose
detailed_route -output_drc $reports/metal_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter [setting ROUTE_ITERATIONS 64]
set violations [drt::detailed_route_num_drvs]

# a kept net and its branch, or its held upper metal, are one net once spliced, so the router's
# markers between them are not faults, nor are markers on held metal alone, which is the base's but
# for the left-out junctions; every marker on routed wire with another net or a cell is. The
# read-back session checks the spliced whole
set handle [open $reports/metal_drc.rpt]
set report [read $handle]
close $handle
set junction_marks 0
set faults_left 0
foreach {match kind sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)} $report] {
    set owners [lmap source [regexp -all -inline {\S+} $sources] { regsub {^net:} $source {} }]
    set on_routed 0
    foreach owner $owners { if {[dict exists $routed $owner]} { set on_routed 1 } }
    set bases [lsort -unique [lmap owner $owners { regsub {\.(branch|upper)$} $owner {} }]]
    set one_net [expr {[llength $bases] == 1 && ([dict exists $extend [lindex $bases 0]] || [dict exists $lower [lindex $bases 0]])}]
    if {!$on_routed || $one_net} {
        incr junction_marks
    } else {
        incr faults_left
        puts "metal: $kind on $owners"
    }
}
if {$junction_marks + $faults_left != $violations} {
    error "metal: the router counts $violations violations, its report [expr {$junction_marks + $faults_left}]"
}
puts "metal: $violations violations left by the router, $junction_marks of them at the junctions of kept nets"
set violations $faults_left

# opens and dead ends of the routed nets, by metal
set faults [wiring_faults [dict keys $routed]]
foreach fault $faults { puts "metal: $fault" }
puts "metal: [llength $faults] wiring faults on the change's nets"

dict for {name net} $routed {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "metal: $name was left unrouted" }
    puts [format "metal: routed %s %.3f um" $name [ord::dbu_to_microns [$wire getLength]]]
}
write_def [setting LEAF_ROUTED_DEF]
if {$violations || [llength $faults]} { error "metal: the change's routing is not clean" }
