proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set middle [expr {$width / 2}]

# the fill channels lie between the outer node macros; the stack column lies east of the last one
set fill_left $width
set fill_right 0
set control_left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    set fill_left [expr {min($fill_left, [ord::dbu_to_microns [$box xMax]])}]
    set fill_right [expr {max($fill_right, [ord::dbu_to_microns [$box xMin]])}]
    set control_left [expr {max($control_left, [ord::dbu_to_microns [$box xMax]])}]
}

# inner edge: clock and reset in the middle, fill over the channels, control over the stack column
set_io_pin_constraint -pin_names [port_names {clk rst}] -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}]
set_io_pin_constraint -pin_names [port_names {fill_*}] -region bottom:$fill_left-$fill_right
set_io_pin_constraint -pin_names [port_names {root_* cfg_* busy ev_* scan_*}] -region bottom:$control_left-$width

# outer edge: cell-cell list west of the particle list
set_io_pin_constraint -pin_names [port_names {cc_*}] -region top:0-$middle
set_io_pin_constraint -pin_names [port_names {pp_*}] -region top:$middle-$width

place_pins -hor_layers [setting IO_PLACER_H M4] -ver_layers [setting IO_PLACER_V M5] \
    -exclude left:* -exclude right:* -corner_avoidance 1.0
