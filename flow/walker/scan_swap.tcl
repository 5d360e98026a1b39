source [file join [file dirname [info script]] .. common setup.tcl]
read_stage 2_1_floorplan

# the stock scan_replace crashes on this kit, so each flop is rebuilt as its scan twin by odb:
# same name, same D, CLK and QN nets, SE on scan_en, SI left for the stitch
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set excluded [setting SCAN_EXCLUDE]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded { if {[string match $pattern $name]} { set skip 1 } }
    if {$skip} continue

    set twin [[ord::get_db] findMaster SDFHx${size}_$suffix]
    if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
        puts "not swapped: [$inst getName] ([[$inst getMaster] getName])"
    }
}
puts "scan: $swapped flops swapped, $left plain flops left"
if {$left > [llength $excluded]} { error "plain flops left outside the exclusion list" }

global_connect
source [file join [file dirname [info script]] .. common checks.tcl]
check_supplies
stage_done 2_2_scan
