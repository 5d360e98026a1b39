# the layout tool's estimate of switching neighbours, read against plain tables; sourced by the
# crosstalk report and by the engine's routing stage

proc crosstalk_group_slacks {} {
    set slacks {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        dict set slacks [$path_end path_group_name] [$path_end slack]
    }
    return $slacks
}

proc crosstalk_arrival {pin edge} {
    set value [get_property $pin arrival_max_$edge]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
    return [expr {$value * 1e-12}]
}

# readings of the worst paths with the aim's crosstalk terms, without them, and by plain tables;
# returns the slack of each group in each reading and, for each net on those paths, the largest
# change of its stage's delay with the terms, with the plain slack and endpoint of that path.
# The aim is left off, as the plain reading needs.
proc crosstalk_readings {path_count} {
    set_signoff_aim
    set_signoff_parts -noise_cures 0 -crosstalk_terms 1
    set with_terms [crosstalk_group_slacks]

    set paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
                          -sort_by_slack] {
        set points {}
        foreach point [$path_end points] {
            set edge [expr {[string first "^" [$point tag]] >= 0 ? "rise" : "fall"}]
            lappend points [list [$point pin] $edge [$point arrival]]
        }
        lappend paths [list [get_full_name [$path_end pin]] $points]
    }

    set_signoff_parts -crosstalk_terms 0
    set without_terms [crosstalk_group_slacks]
    set arrivals {}
    foreach entry $paths {
        lappend arrivals [lmap point [lindex $entry 1] { crosstalk_arrival [lindex $point 0] [lindex $point 1] }]
    }

    set_signoff_parts -reset
    set_signoff_aim -off
    set plain [crosstalk_group_slacks]

    # a stage runs from a cell's input, or the path's start, to the next input or output port, and
    # belongs to the net that it drives
    set nets {}
    foreach entry $paths values $arrivals {
        lassign $entry endpoint points
        set slack ""
        catch { set slack [expr {[get_property [lindex $points end 0] slack_max] * 1e-12}] }
        set previous ""
        foreach point $points arrival_off $values {
            lassign $point pin edge arrival_on
            if {$arrival_off eq ""} {
                set previous ""
                continue
            }
            set direction [get_property $pin direction]
            set port [$pin is_top_level_port]
            set shift [expr {$arrival_on - $arrival_off}]
            if {$previous eq ""} {
                set previous $shift
                continue
            }
            if {!$port && $direction eq "output"} continue
            set net_object [$pin net]
            if {($port || $direction in {input internal}) && $net_object ni {"" NULL}} {
                set net [get_full_name $net_object]
                set delta [expr {$shift - $previous}]
                if {![dict exists $nets $net] || [lindex [dict get $nets $net] 0] < $delta} {
                    dict set nets $net [list $delta $slack $endpoint]
                }
            }
            set previous $shift
        }
    }
    return [list $plain $without_terms $with_terms [llength $paths] $nets]
}

# half the perimeter of the box round a net's pins, in microns
proc crosstalk_net_span {block name} {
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
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [ord::dbu_to_microns $span]
}
