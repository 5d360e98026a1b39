source [file join [file dirname [info script]] .. common setup.tcl]
read_stage 2_1_floorplan

# each flop is rebuilt as its scan twin by odb, with the same name, D, CLK and QN nets,
# SE on scan_en and SI left for the stitch; the core reset synchronizer stays plain
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives nothing" }
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} continue
    set twin [[ord::get_db] findMaster SDFHx${size}_$suffix]
    if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $inst }
    incr swapped
}

# registers that are neither scan flops nor named to stay plain stop the flow
set kept 0
set strays {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    set keep 0
    foreach pattern [setting SCAN_KEEP_PLAIN] { if {[string match $pattern $master]} { set keep 1 } }
    if {$keep} { incr kept } else { lappend strays "[$inst getName] ($master)" }
}
puts "scan: $swapped flops swapped, $kept kept plain, [llength $strays] left over"
if {[llength $strays]} { error "plain flops left: [lrange $strays 0 9]" }

global_connect
source [file join [file dirname [info script]] .. common checks.tcl]
check_supplies
stage_done 2_2_scan
