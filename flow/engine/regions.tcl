proc registers_of {cells} {
    set registers {}
    foreach cell $cells {
        if {[get_full_name $cell] eq ""} continue
        if {[get_property $cell is_sequential]} { lappend registers [sta::sta_to_db_inst $cell] }
    }
    return $registers
}

# registers stay in the region's box, other cells may stand there too
proc register_region {name registers box} {
    set block [ord::get_db_block]
    if {![llength $registers]} { error "region $name: no registers found" }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    set group [odb::dbGroup_create $region $name]
    foreach register $registers {
        $group addInst $register
    }
    puts [format "region %s: %d registers in %.1f %.1f %.1f %.1f" $name [llength $registers] {*}$box]
}

# fill input registers beside the fill pins, so the ECO's 50% input delay is met without moving them
set fill_registers [registers_of [get_fanout -from [get_ports {fill_valid fill_last fill_index* fill_data*}] -endpoints_only -only_cells]]
lassign [setting FILL_REGISTER_REGION {14.0 64.0}] region_width region_height
set fill_middle [expr {$center + 33}]
register_region fill_inputs $fill_registers \
    [list 0 [expr {$fill_middle - $region_height / 2}] $region_width [expr {$fill_middle + $region_height / 2}]]

# particle output register at the south-east corner, near both the east pins and the eastern half of the south edge
set pp_registers [registers_of [get_fanin -to [get_ports {pp_valid pp_data*}] -startpoints_only -only_cells]]
set width [microns [$die dx]]
lassign [setting PP_REGISTER_REGION {24.0 36.0}] region_width region_height
register_region pp_output $pp_registers [list [expr {$width - $region_width}] 0 $width $region_height]

# fabric clock registers in the north of the west strip, beside the AHB pins, so that hclk feeds nothing else
set fabric_bottom [expr {$center + 65}]
register_region fabric [registers_of [all_registers -clock hclk]] \
    [list 0 $fabric_bottom [expr {$first_x - [setting MACRO_HALO 2.0]}] [microns [$die dy]]]
