# one reading of a routed level with the layout tool's crosstalk terms: one mode, one corner and one
# check (setup or hold) a session; sign-off does not make this reading, so its figures are the layout
# tool's estimate. Writes the worst slack of each path group with the terms, without them (the aim
# with its crosstalk terms off) and by plain tables, and each path that fails with the terms, stage by
# stage, as tab-separated rows for scripts/crosstalk_classes.py.
source [file join [file dirname [info script]] .. flow common setup.tcl]
set results [setting RESULTS_DIR]
set mode [setting READING_MODE func]
set corner [setting READING_CORNER slow]
set check [setting READING_CHECK setup]
set out_file [setting READING_OUT]
set path_limit [setting READING_PATHS 20000]
set delay [expr {$check eq "setup" ? "max" : "min"}]
if {$out_file eq ""} { error "READING_OUT is not set" }
if {$check ni {setup hold}} { error "READING_CHECK is $check, not setup or hold" }

read_db $results/6_final.odb
read_libraries $corner
set_parasitic_model
set ::clock_tree_built 1
read_constraints [setting [string toupper $mode]_SDC]
set_propagated_clock [all_clocks]
read_spef [setting READING_SPEF $results/6_final.spef]
set block [ord::get_db_block]

# in func, scan_en is held at 0 by case analysis and no scan_in value reaches a register, which
# the equivalence check with scan_en at 0 proves; the sixteen feeds are then held constant, so that
# they neither throw their neighbours nor count as paths, and their own paths are judged in shift
set quiet_ports {}
if {$mode eq "func" && [setting READING_QUIET_SCAN_IN 1]} {
    set quiet_ports [get_ports -quiet scan_in*]
    if {[llength $quiet_ports]} { set_case_analysis 0 $quiet_ports }
}

proc group_slacks {delay} {
    set slacks {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        dict set slacks [$path_end path_group_name] [$path_end slack]
    }
    return $slacks
}

proc arrival_of {pin edge delay} {
    set value [get_property $pin arrival_${delay}_$edge]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
    return [expr {$value * 1e-12}]
}

# with the terms: the aim at its usual coupling, with timing windows; no cures
set_signoff_aim
set_signoff_parts -noise_cures 0 -crosstalk_terms 1
set with_terms [group_slacks $delay]

set paths {}
foreach path_end [find_timing_paths -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack] {
    set points {}
    foreach point [$path_end points] {
        set edge [expr {[string first "^" [$point tag]] >= 0 ? "rise" : "fall"}]
        lappend points [list [$point pin] $edge [$point arrival]]
    }
    set start [get_full_name [[lindex [$path_end points] 0] pin]]
    lappend paths [list [get_full_name [$path_end pin]] $start [$path_end path_group_name] [$path_end slack] $points]
}
set truncated [expr {[llength $paths] >= $path_limit}]

# the same pins without the terms
set_signoff_parts -crosstalk_terms 0
set without_terms [group_slacks $delay]
set arrivals {}
set slacks_without {}
foreach entry $paths {
    lassign $entry endpoint start group slack points
    lappend arrivals [lmap point $points { arrival_of [lindex $point 0] [lindex $point 1] $delay }]
    set value ""
    catch { set value [expr {[get_property [get_pins -quiet $endpoint] slack_$delay] * 1e-12}] }
    if {$value eq ""} { catch { set value [expr {[get_property [get_ports $endpoint] slack_$delay] * 1e-12}] } }
    lappend slacks_without $value
}

# plain tables, as sign-off reads them
set_signoff_parts -reset
set_signoff_aim -off
set plain [group_slacks $delay]
set slacks_plain {}
foreach entry $paths {
    set endpoint [lindex $entry 0]
    set value ""
    catch { set value [expr {[get_property [get_pins -quiet $endpoint] slack_$delay] * 1e-12}] }
    if {$value eq ""} { catch { set value [expr {[get_property [get_ports $endpoint] slack_$delay] * 1e-12}] } }
    lappend slacks_plain $value
}

proc span_of {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { return 0 }
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
        lassign [$pin getAvgXY] found x y
        if {!$found} { lassign [[$pin getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} { return 0 }
    return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc ps {value} {
    if {$value eq ""} { return "-" }
    return [format %.1f [expr {$value * 1e12}]]
}

set out [open $out_file w]
puts $out "#reading\tmode=$mode\tcorner=$corner\tcheck=$check\tpaths=[llength $paths]\ttruncated=$truncated\tquiet_ports=[llength $quiet_ports]"
foreach group [lsort [dict keys $plain]] {
    set row [list group $group]
    foreach slacks [list $plain $without_terms $with_terms] {
        lappend row [expr {[dict exists $slacks $group] ? [ps [dict get $slacks $group]] : "-"}]
    }
    puts $out [join $row "\t"]
}

# a stage runs from a cell's input, or the path's start, to the next input pin or output port, and
# belongs to the net that it drives; its delta is how much the terms move the arrival across it
foreach entry $paths values $arrivals without $slacks_without tables $slacks_plain {
    lassign $entry endpoint start group slack points
    puts $out [join [list path $endpoint $start $group [ps $slack] [ps $without] [ps $tables]] "\t"]
    set previous ""
    foreach point $points arrival_off $values {
        lassign $point pin edge arrival_on
        if {$arrival_off eq ""} {
            set previous ""
            continue
        }
        set shift [expr {$arrival_on - $arrival_off}]
        if {$previous eq ""} {
            set previous $shift
            continue
        }
        set direction [get_property $pin direction]
        set port [$pin is_top_level_port]
        if {!$port && $direction eq "output"} continue
        # an output port's pin gives no net of its own, so the stage that ends at a port takes the port's
        # net; without this the last stage of pp_data[5] in shift at FF, 62 ps of the 77 ps that the terms
        # take off that path, was left out (engine_eco_route_9)
        if {$port} {
            set net_object [get_nets -quiet -of_objects [get_ports [get_full_name $pin]]]
            if {$net_object eq ""} { error "no net on port [get_full_name $pin]" }
        } else {
            set net_object [$pin net]
        }
        if {($port || $direction in {input internal}) && $net_object ni {"" NULL}} {
            set net [get_full_name $net_object]
            puts $out [join [list stage $net [get_full_name $pin] [ps [expr {$shift - $previous}]] \
                                 [format %.1f [span_of $block $net]]] "\t"]
        }
        set previous $shift
    }
}
close $out
puts "reading written to $out_file: [llength $paths] failing paths"
