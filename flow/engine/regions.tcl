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

# the top's stages beside the walkers: each column's fill, configuration and reset stages and its
# two walkers' root buffers and event registers in the center channel over that column, each
# walker's list stages in the channel at its outer edge, and each relay over the walker that it
# crosses; a stage that the placer may put anywhere on a long path leaves one long hop in place of two
set side_kinds [setting WALKER_SIDE_REGIONS]
if {[llength $side_kinds]} {
    set top_low [expr {$first_y + $pitch_y}]
    set top_high [expr {$top_low + $walker_height}]
    set bottom_high [expr {$first_y + $walker_height}]
    set die_top [microns [$die dy]]
    set east_edge [expr {$first_x + 3 * $pitch_x + $walker_width}]
    proc column_x {column} {
        global first_x pitch_x
        expr {$first_x + $column * $pitch_x}
    }
    proc outer_band {walker} {
        global top_high die_top first_y
        if {$walker < 4} { return [list $top_high $die_top] }
        return [list 0 $first_y]
    }

    # every register of the top by the region that its name asks for
    set members {}
    foreach register [all_registers] {
        set name [get_full_name $register]
        set region ""
        if {[regexp {^u_fill_broadcast\.column_beat\[(\d+)\]} $name -> bit]} {
            set region center_[expr {$bit / 122}]
        } elseif {[regexp {^u_fill_broadcast\.column_valid\[(\d)\]} $name -> column] ||
                  [regexp {^u_reset_tree\.walker_rst\[(\d)\]} $name -> column]} {
            set region center_$column
        } elseif {[regexp {^u_core_control\.column_(?:theta|threshold)\[(\d+)\]} $name -> bit]} {
            set region center_[expr {$bit / 16}]
        } elseif {[regexp {^u_root_dispatch\.g_side\[(\d)\]\.} $name -> walker] ||
                  [regexp {^u_event_counters\.near\[\d\]\[(\d)\]} $name -> walker] ||
                  [regexp {^u_core_control\.busy_near\[(\d)\]} $name -> walker]} {
            set region center_[expr {$walker % 4}]
        } elseif {[regexp {^u_cc_merge\.g_lane\[(\d)\]\.(?:u_lane_stage\.|held\[0\])} $name -> walker] ||
                  [regexp {^u_pp_merge\.(?:g_walker\[(\d)\]\.|walker_held\[(\d)\])} $name -> walker other]} {
            if {$walker eq ""} { set walker $other }
            set region outer_$walker
        } elseif {[regexp {^u_cc_merge\.g_lane\[(\d)\]\.(?:g_relay\[(\d)\]\.|held\[(\d)\])} $name -> lane relay held]} {
            if {$relay eq ""} { set relay $held }
            if {$relay <= 3 - $lane % 4} { set region outer_[expr {$lane + $relay}] }
        } elseif {[regexp {^u_pp_merge\.(?:g_stage\[(\d)\]\.|stage_held\[(\d)\])} $name -> stage other]} {
            if {$stage eq ""} { set stage $other }
            if {$stage < 6} { set region merge_$stage }
        } elseif {[regexp {^u_pp_merge\.g_link\[(\d)\]\.} $name -> link]} {
            set region link_$link
        }
        if {$region ne ""} { dict lappend members $region [sta::sta_to_db_inst $register] }
    }

    # boxes, each a fence that only its registers may use, so they are kept small and apart: over
    # the fill pins of each column in the center channel, over the list pins of each walker in its
    # outer channel, the first merge level halfway between the two walkers that it takes, the
    # relays of the western pairs halfway between the second and third columns, the last merge
    # level east of the eastern pairs, and the relays to the particle buffer in the east strip
    set boxes {}
    set east_die [microns [$die dx]]
    for {set column 0} {$column < 4} {incr column} {
        set x [column_x $column]
        dict set boxes center_$column [list [expr {$x + 28}] $bottom_high [expr {$x + 72}] $top_low]
    }
    for {set walker 0} {$walker < 8} {incr walker} {
        set x [column_x [expr {$walker % 4}]]
        dict set boxes outer_$walker [list [expr {$x + 38}] {*}[lindex [outer_band $walker] 0] [expr {$x + 72}] \
            [lindex [outer_band $walker] 1]]
    }
    set midway [expr {65 + $pitch_x / 2}]
    foreach stage {0 1 2 3} {
        set first [expr {2 * $stage}]
        lassign [outer_band $first] low high
        set middle [expr {[column_x [expr {$first % 4}]] + $midway}]
        dict set boxes merge_$stage [list [expr {$middle - 20}] $low [expr {$middle + 20}] $high]
    }
    foreach stage {4 5} walker {0 4} link {0 2} {
        lassign [outer_band $walker] low high
        dict set boxes merge_$stage [list [expr {[column_x 3] + 78}] $low [expr {$east_edge - 6}] $high]
        set middle [expr {[column_x 1] + $midway}]
        dict set boxes link_$link [list [expr {$middle - 20}] $low [expr {$middle + 20}] $high]
    }
    dict set boxes link_4 [list [expr {$east_edge + 1}] [expr {$top_low + 10}] [expr {$east_die - 1}] [expr {$top_high - 10}]]
    dict set boxes link_5 [list [expr {$east_edge + 1}] 40 [expr {$east_die - 1}] [expr {$bottom_high - 10}]]

    dict for {region registers} $members {
        if {[regsub {_\d+$} $region {}] ni $side_kinds} continue
        register_region $region $registers [dict get $boxes $region]
    }
}
