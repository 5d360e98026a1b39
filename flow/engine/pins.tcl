proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

proc edge_span {edge low high} {
    return [format "%s:%.3f-%.3f" $edge $low $high]
}

set die [$block getDieArea]
set height [microns [$die dy]]
set center [expr {$first_y + $walker_height + ($pitch_y - $walker_height) / 2}]
set pp_top [expr {$first_y + $walker_height / 2}]

# a grade that drops into the released chip floorplan takes every signal pin from the released plan
set plan_file [setting ENGINE_PIN_PLAN]
if {$plan_file ne ""} {
    set plan [open $plan_file]
    set placed {}
    foreach line [split [read $plan] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line name layer x1 y1 x2 y2
        if {[$block findBTerm $name] eq "NULL"} { error "pin plan names $name, which the netlist has not" }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        dict set placed $name 1
    }
    close $plan
    foreach port [$block getBTerms] {
        if {[[$port getNet] getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed [$port getName]]} { error "pin plan has no place for [$port getName]" }
    }
    puts "pins: [dict size $placed] placed from [file tail $plan_file]"
    return
}


# spans in um from the middle of the center channel
# west edge: clocks and resets on the center channel, fill and root beside it, AHB to the north, scan to the south
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region [edge_span left [expr {$center - 1.5}] [expr {$center + 1.5}]]
set_io_pin_constraint -pin_names [port_names {fill_*}] -region [edge_span left [expr {$center + 3}] [expr {$center + 63}]]
set_io_pin_constraint -pin_names [port_names {root_*}] -region [edge_span left [expr {$center - 43}] [expr {$center - 3}]]
set_io_pin_constraint -pin_names [port_names {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}] \
    -region [edge_span left [expr {$center + 67}] [expr {$height - 4}]]
set_io_pin_constraint -pin_names [port_names {scan_*}] -region [edge_span left 4 [expr {$center - 47}]]

# east edge: cell-cell list, and the particle list at the south end
set_io_pin_constraint -pin_names [port_names {cc_*}] -region [edge_span right [expr {$pp_top + 6}] [expr {$height - 4}]]
set_io_pin_constraint -pin_names [port_names {pp_*}] -region [edge_span right 6 $pp_top]

place_pins -hor_layers [setting IO_PLACER_H M4] -ver_layers [setting IO_PLACER_V M5] \
    -exclude top:* -exclude bottom:* -corner_avoidance 2.0
