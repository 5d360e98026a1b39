source [file join [file dirname [info script]] .. common setup.tcl]
read_views
read_verilog [setting SYNTH_NETLIST]
link_design [setting DESIGN_NAME]
read_constraints [setting SDC_FILE]
set_parasitic_model

set block [ord::get_db_block]
proc microns {dbu} { ord::dbu_to_microns $dbu }

# macro row
set node_macros {}
set stack_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    switch [$master getName] {
        fakeram_256x128 { lappend node_macros $inst }
        fakeram7_256x32 { lappend stack_macros $inst }
        default { error "unexpected macro [$inst getName] of [$master getName]" }
    }
}
if {[llength $node_macros] != 4 || [llength $stack_macros] != 1} {
    error "expected four node macros and one stack macro, found [llength $node_macros] and [llength $stack_macros]"
}

# copy A's banks face each other, then copy B's; copy and bank are read from the instance names
set keyed {}
foreach inst $node_macros {
    if {![regexp {copy_([ab])} [$inst getName] -> copy] || ![regexp {bank\\?\[(\d)} [$inst getName] -> bank]} {
        error "node macro [$inst getName] names no copy and bank"
    }
    lappend keyed [list $copy$bank $inst]
}
set node_macros [lmap entry [lsort -index 0 $keyed] { lindex $entry 1 }]
set stack_macro [lindex $stack_macros 0]
set node_width [microns [[[lindex $node_macros 0] getMaster] getWidth]]
set node_height [microns [[[lindex $node_macros 0] getMaster] getHeight]]
set stack_width [microns [[$stack_macro getMaster] getWidth]]
set stack_height [microns [[$stack_macro getMaster] getHeight]]

set site_width 0.054
set row_height 0.27
set margin [setting CORE_MARGIN 0.54]
set channel [setting MACRO_CHANNEL 14.0]
set column [setting STACK_COLUMN 14.0]
proc snap {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# the two copies stand back to back with a small gap, since their M4 obstructions may not touch
set gap [setting MACRO_GAP 0.54]
set node_x [list 0.0 \
    [snap [expr {$node_width + $channel}] $site_width] \
    [snap [expr {2 * $node_width + $channel + $gap}] $site_width]]
lappend node_x [snap [expr {[lindex $node_x 2] + $node_width + $channel}] $site_width]
set stack_x [snap [expr {[lindex $node_x 3] + $node_width + $column}] $site_width]
set core_width [snap [expr {$stack_x + $stack_width}] $site_width]

# depth from the netlist: cell area after the scan swap, grown by what clock tree and repair add,
# must fill the target share of the core less the macros
proc area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> size suffix]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_$suffix]
        set scan_area [expr {$scan_area + [area $twin] - [area $master]}]
    }
}
set routed_area [expr {($cell_area + $scan_area) * [setting ROUTED_GROWTH 1.10]}]
set macro_area [expr {4 * $node_width * $node_height + $stack_width * $stack_height}]
set free_area [expr {$routed_area / ([setting WALKER_UTILIZATION 56] / 100.0)}]
set core_height [snap [expr {($free_area + $macro_area) / $core_width}] [expr {2 * $row_height}]]

# spare groups, as many as their regions need at this depth; they get no clock tree or repair,
# so their area is counted as it is
if {[setting SPARES 0]} {
    source [file join [file dirname [info script]] .. common spares.tcl]
    set spare_masters [spare_group_masters [setting SPARE_MIX] [setting SPARE_FLAVOUR R] [setting SPARE_TIE_LOADS 24]]
    set macro_boxes {}
    foreach x $node_x {
        lappend macro_boxes [list [expr {$margin + $x}] $margin [expr {$margin + $x + $node_width}] [expr {$margin + $node_height}]]
    }
    lappend macro_boxes [list [expr {$margin + $stack_x}] $margin [expr {$margin + $stack_x + $stack_width}] \
        [expr {$margin + $stack_height}]]
    for {set pass 0} {$pass < 2} {incr pass} {
        set core_box [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
        set regions [spare_row_regions $macro_boxes $core_box [setting MACRO_HALO 1.0]]
        set spare_groups [llength [spare_plan $regions [setting SPARE_REACH 20] [setting SPARE_MARGIN 1.0] [setting SPARE_SPAN 14]]]
        set spare_area [expr {$spare_groups * [spare_group_area $spare_masters]}]
        set free_area [expr {($routed_area + $spare_area) / ([setting WALKER_UTILIZATION 56] / 100.0)}]
        set core_height [snap [expr {($free_area + $macro_area) / $core_width}] [expr {2 * $row_height}]]
    }
    puts [format "spares: %d groups of %d cells, %.1f um2" $spare_groups [llength $spare_masters] $spare_area]
}
if {[setting WALKER_CORE_DEPTH] ne ""} {
    puts [format "depth from the netlist is %.2f um, held at %.2f um" $core_height [setting WALKER_CORE_DEPTH]]
    set core_height [setting WALKER_CORE_DEPTH]
}
set least_height [expr {$node_height + [setting LEAST_BAND 14.0]}]
if {$core_height < $least_height} {
    puts "depth from the netlist is [format %.2f $core_height] um, raised to the least band"
    set core_height [snap $least_height [expr {2 * $row_height}]]
}
puts [format "outline: cells %.1f um2, scan %.1f, routed estimate %.1f, core %.3f x %.3f um, band %.2f um" \
    $cell_area $scan_area $routed_area $core_width $core_height [expr {$core_height - $node_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source [setting PLATFORM_DIR]/openRoad/make_tracks.tcl
set_routing_layers -signal [setting MIN_ROUTING_LAYER M2]-[setting MAX_ROUTING_LAYER M6] \
    -clock [setting MIN_CLK_ROUTING_LAYER M4]-[setting MAX_ROUTING_LAYER M6]

# macros on the inner edge; the left bank of each copy is mirrored so that its pins face the channel
foreach inst $node_macros x $node_x orientation {MY R0 MY R0} {
    place_macro -macro_name [$inst getName] -location [list [expr {$margin + $x}] $margin] -orientation $orientation
}
place_macro -macro_name [$stack_macro getName] -location [list [expr {$margin + $stack_x}] $margin] -orientation R0
foreach inst [concat $node_macros $stack_macro] { $inst setPlacementStatus FIRM }

# row cut and placement keep-out around the macros
set halo [setting MACRO_HALO 1.0]
foreach inst [concat $node_macros $stack_macro] {
    set box [$inst getBBox]
    set halo_dbu [ord::microns_to_dbu $halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# taps
tapcell -distance [setting TAP_DISTANCE 25] \
    -tapcell_master [setting TAP_CELL TAPCELL_ASAP7_75t_R] -endcap_master [setting TAP_CELL TAPCELL_ASAP7_75t_R] \
    -halo_width_x $halo -halo_width_y $halo

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]

source [file join [file dirname [info script]] .. common checks.tcl]
check_macros
check_supplies
stage_done 2_1_floorplan
