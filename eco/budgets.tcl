source [file join [file dirname [info script]] .. flow common setup.tcl]

# the constraints as the timer holds them, written out and read back line by line
read_db [setting BUDGET_DB]
read_libraries slow
set ::clock_tree_built 1
read_constraints [setting SDC_FILE]
set_propagated_clock [all_clocks]
set written [setting REPORTS_DIR]/budgets.sdc
write_sdc $written
set file [open $written]
set lines [split [read $file] "\n"]
close $file

set period ""
foreach line $lines {
    if {[regexp {^create_clock -name clk -period ([0-9.]+)} $line -> value]} { set period $value }
}
if {$period eq ""} { error "no period for clk in $written" }

# every port of a group needs a late delay of at least its share of the period, and early ones of 0 or less;
# where a port has several, the latest of each counts
proc check_group {lines period command port_names share} {
    set late {}
    set early {}
    set pattern [format {^%s ([-0-9.]+) .*-(max|min) .*\[get_ports \{([^\}]+)\}\]} $command]
    foreach line $lines {
        if {![regexp $pattern $line -> value bound port]} continue
        if {$bound eq "max"} { dict lappend late $port $value } else { dict lappend early $port $value }
    }
    set failed 0
    foreach port $port_names {
        if {![dict exists $late $port] || ![dict exists $early $port]} {
            puts "budget: $port has no $command"
            incr failed
            continue
        }
        set latest [tcl::mathfunc::max {*}[dict get $late $port]]
        set earliest [tcl::mathfunc::max {*}[dict get $early $port]]
        set late_share [expr {$latest / $period}]
        if {$late_share < $share - 1e-4 || $earliest > 0} {
            puts [format "budget: %s %s %.1f and %.1f, %.1f%% of the period, under %.1f%%" $port $command \
                $earliest $latest [expr {100 * $late_share}] [expr {100 * $share}]]
            incr failed
        }
    }
    puts [format "budget: %d of %d ports at %s of at least %.1f%% of the period" [expr {[llength $port_names] - $failed}] \
        [llength $port_names] $command [expr {100 * $share}]]
    return $failed
}

proc port_list {pattern} { lmap port [get_ports $pattern] { get_full_name $port } }
set failed [check_group $lines $period set_input_delay [port_list {fill_valid fill_last fill_index* fill_data*}] \
    [expr {[setting ECO_FILL_INPUT_PCT] / 100.0}]]
incr failed [check_group $lines $period set_output_delay [port_list {pp_valid pp_data*}] [expr {[setting ECO_PP_OUTPUT_PCT] / 100.0}]]
if {$failed} { error "$failed ports miss the ECO revision's budgets" }
