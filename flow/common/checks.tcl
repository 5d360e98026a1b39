# every macro placed, fixed, inside the core, on the site grid and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [ord::microns_to_dbu 0.054]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} { error "macro $name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site} { error "macro $name is off the site grid" }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    puts "macros: [llength $macros] placed legally"
}

# every supply pin on its net, and each net one grid
proc check_supplies {} {
    set block [ord::get_db_block]
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr loose
                if {$loose <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$loose} { error "$loose supply pins are not on a supply net" }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { error "power grid of $net: $message" }
    }
    puts "supplies: every supply pin connected, grids whole"
}
