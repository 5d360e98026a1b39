source [file join [file dirname [info script]] .. common setup.tcl]
read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] { read_lef $lef }
read_def [setting PIN_PLAN_DEF]

# one line a signal pin: name, layer and its shape in microns
set out [open [setting PIN_PLAN] w]
puts $out "# engine pin plan, written by flow/engine/pin_plan.tcl (make engine-pin-plan) from [file tail [setting PIN_PLAN_DEF]]"
puts $out "# of the released 850 MHz engine: pin, layer, shape x1 y1 x2 y2 in um"
set count 0
foreach port [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getBTerms]] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} continue
    set pins [$port getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} { error "[$port getName] has other than one shape" }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$port getName] [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    incr count
}
close $out
puts "pin plan: $count pins written to [setting PIN_PLAN]"
