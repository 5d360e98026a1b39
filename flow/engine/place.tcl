source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
read_stage 3_1_stitch

# a buffer on each input, and on each output where PLACE_OUTPUT_BUFFERS asks for it, ahead of the
# settings that would leave ports with delay and driver bare; otherwise the repair stage buffers the
# outputs on the routed database
if {[setting PLACE_OUTPUT_BUFFERS 1]} {
    buffer_ports -inputs -outputs -buffer_cell [setting PORT_BUFFER BUFx2_ASAP7_75t_R]
} else {
    buffer_ports -inputs -buffer_cell [setting PORT_BUFFER BUFx2_ASAP7_75t_R]
}
if {[setting LAYOUT_HOOK] ne "" && [file exists [setting LAYOUT_HOOK]]} { source [setting LAYOUT_HOOK] }
check_constrained

# timing-driven placement from scratch around the fixed walkers
global_placement -timing_driven -density [setting PLACE_DENSITY 0.55] -random_seed [setting PLACE_SEED 1]

# spare groups at their planned sites in the strips and channels, flops spliced into clk links
if {[setting SPARES 0]} {
    source [file join [file dirname [info script]] spares.tcl]
    set block [ord::get_db_block]
    engine_place_spares $block
    set spare_masters {}
    foreach inst [spare_cells $block] { dict set spare_masters [$inst getName] [[$inst getMaster] getName] }
}

# electrical repair, then setup repair on the engine's own paths
estimate_parasitics -placement
repair_design
detailed_placement
if {[setting SPARES 0]} { spare_firm $block }
if {[setting PLACE_REPAIR_TIMING 1]} {
    repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN 0]
    detailed_placement
}

# the spare flops are free until the tree is built, so the repairs must have left them as made
if {[setting SPARES 0]} {
    if {[llength [spare_cells $block]] != [dict size $spare_masters]} { error "repair removed spare cells" }
    foreach inst [spare_cells $block] {
        if {[[$inst getMaster] getName] ne [dict get $spare_masters [$inst getName]]} {
            error "repair changed spare [$inst getName] to [[$inst getMaster] getName]"
        }
        if {[spare_state $inst] ne "free"} { error "repair connected spare [$inst getName]" }
    }
    puts "spares: [llength [spare_cells $block]] cells FIRM and unchanged by repair"
}
optimize_mirroring
check_placement -verbose

check_macros
global_connect
check_supplies
estimate_parasitics -placement
check_constrained

stage_done 3_place
write_sdc [setting RESULTS_DIR]/3_place.sdc
write_verilog -remove_cells [setting PHYSICAL_CELLS TAPCELL*] [setting RESULTS_DIR]/3_place.v
source [file join [file dirname [info script]] .. common place_report.tcl]

# worst setup slack by interface, ideal clocks at the slow corner
set walkers [get_cells [setting WALKER_ORDER]]
set groups [dict create \
    inputs [list -from [all_inputs]] \
    outputs [list -to [all_outputs]] \
    to_walkers [list -to $walkers] \
    from_walkers [list -from $walkers] \
    top_registers [list -from [all_registers] -to [all_registers]]]
set figures [open $reports/place_figures.txt a]
dict for {name arguments} $groups {
    set paths [find_timing_paths {*}$arguments -path_delay max -sort_by_slack -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $figures "setup_wns_${name}_ps $slack"
    report_checks {*}$arguments -path_delay max -group_path_count 5 -digits 1 > $reports/place_paths_$name.txt
}

# registers held near the pins by their regions
foreach region [$block getRegions] {
    set outside 0
    set members 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            lassign [$inst getLocation] x y
            set inside 0
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set inside 1 }
            }
            if {!$inside} { incr outside }
        }
    }
    puts $figures "region_[$region getName] $members registers, $outside outside"
}
close $figures
