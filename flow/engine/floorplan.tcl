source [file join [file dirname [info script]] .. common setup.tcl]
read_views
read_verilog [setting SYNTH_NETLIST]
link_design [setting DESIGN_NAME]
read_constraints [setting SDC_FILE]
set_parasitic_model

set block [ord::get_db_block]
proc microns {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu $microns }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# walkers in slot order
set walkers {}
foreach name [setting WALKER_ORDER] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "walker $name is not in the netlist" }
    if {[[$inst getMaster] getName] ne [setting WALKER_MASTER]} { error "$name is not a [setting WALKER_MASTER]" }
    lappend walkers $inst
}
set hard_blocks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr hard_blocks }
}
if {[llength $walkers] != 8 || $hard_blocks != 8} {
    error "expected eight walkers, the netlist has $hard_blocks blocks and WALKER_ORDER names [llength $walkers]"
}

# walkers c and c+4 take the same fill copy, so they must share a column
for {set column 0} {$column < 4} {incr column} {
    set top [lindex $walkers $column]
    set bottom [lindex $walkers [expr {$column + 4}]]
    set top_fill [[$top findITerm fill_valid] getNet]
    set bottom_fill [[$bottom findITerm fill_valid] getNet]
    if {$top_fill eq "NULL" || $top_fill ne $bottom_fill} {
        error "[$top getName] and [$bottom getName] share a column but not a fill copy"
    }
}

set walker_master [[lindex $walkers 0] getMaster]
set walker_width [microns [$walker_master getWidth]]
set walker_height [microns [$walker_master getHeight]]

# outline: 2:1, at least (4w + 3 channels + 2 strips) by (2h + 1 channel + 2 edge channels); a walker
# deeper than it is wide widens the end strips, and a shallower one the north and south channels
set row_height 0.27
set macro_grid [setting MACRO_GRID 0.432]
set channel [setting WALKER_CHANNEL 10.0]
set edge_channel [setting EDGE_CHANNEL 12.0]
set strip [setting END_STRIP 19.0]
set least_width [expr {4 * $walker_width + 3 * $channel + 2 * $strip + $macro_grid}]
set least_height [expr {2 * $walker_height + $channel + 2 * $edge_channel + $row_height}]
set die_height [expr {ceil(max($least_height, $least_width / 2) / $row_height - 1e-6) * $row_height}]
set die_width [expr {2 * $die_height}]

# walker pitches are rounded down, so a channel is never wider than asked; the pitch in x keeps
# the walkers' M5 pins on the M5 tracks and their cells on the site grid
set pitch_x [snap_down [expr {$walker_width + $channel}] $macro_grid]
set pitch_y [snap_down [expr {$walker_height + $channel}] $row_height]
set first_x [snap_down [expr {($die_width - 3 * $pitch_x - $walker_width) / 2}] $macro_grid]
set first_y [snap_down [expr {($die_height - $pitch_y - $walker_height) / 2}] $row_height]
if {$first_x < $strip || $first_y < $edge_channel} { error "outline leaves a strip or an edge channel too narrow" }
puts [format "outline %.3f x %.3f um, walker %.3f x %.3f um, channels %.3f and %.3f um, west strip %.3f um, south channel %.3f um" \
    $die_width $die_height $walker_width $walker_height [expr {$pitch_x - $walker_width}] \
    [expr {$pitch_y - $walker_height}] $first_x $first_y]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source [setting PLATFORM_DIR]/openRoad/make_tracks.tcl
set_routing_layers -signal [setting MIN_ROUTING_LAYER M2]-[setting MAX_ROUTING_LAYER M7] \
    -clock [setting MIN_CLK_ROUTING_LAYER M4]-[setting MAX_ROUTING_LAYER M7]

# walkers: top row upright, bottom row mirrored, so every inner edge faces the center channel
set slot 0
foreach inst $walkers {
    set column [expr {$slot % 4}]
    set x [expr {$first_x + $column * $pitch_x}]
    if {$slot < 4} {
        set y [expr {$first_y + $pitch_y}]
        set orientation R0
    } else {
        set y $first_y
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "%s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
    incr slot
}

# rows keep clear of the walkers by the halo; the row pieces left in the channels between the walkers
# of a row are too short for taps, so they are dropped and those channels carry wires only
set halo [setting MACRO_HALO 2.0]
tapcell -distance [setting TAP_DISTANCE 25] \
    -tapcell_master [setting TAP_CELL TAPCELL_ASAP7_75t_R] -endcap_master [setting TAP_CELL TAPCELL_ASAP7_75t_R] \
    -halo_width_x $halo -halo_width_y $halo -row_min_width [setting MIN_ROW_WIDTH 14.0]

set floorplan_dir [file dirname [info script]]
source [file join $floorplan_dir pins.tcl]
source [file join $floorplan_dir regions.tcl]
source [file join $floorplan_dir pdn.tcl]
source [file join $floorplan_dir eco_tracks.tcl]

# signals cross a walker on the top routing layer only; the blockages below it stop 1 um short of the
# walker's edges so that its pins stay in reach, and spare the supply vias to its M6 straps
set tech [ord::get_db_tech]
set lowest [[$tech findLayer [setting MIN_ROUTING_LAYER M2]] getRoutingLevel]
set highest [[$tech findLayer [setting MAX_ROUTING_LAYER M7]] getRoutingLevel]
foreach inst $walkers {
    set box [$inst getBBox]
    set inset [dbu 1.0]
    for {set level $lowest} {$level < $highest} {incr level} {
        set blockage [odb::dbObstruction_create $block [$tech findRoutingLayer $level] \
            [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
        $blockage setExceptPGNetsObstruction
    }
}

source [file join $floorplan_dir .. common checks.tcl]
check_macros
check_supplies
stage_done 2_1_floorplan
