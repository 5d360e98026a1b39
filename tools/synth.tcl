proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting DESIGN_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir $reports
set_thread_count [setting NUM_CORES 8]

# libraries
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lib [setting SYNTH_MACRO_LIBS] { read_liberty $lib }
set_dont_use [setting SYNTH_DONT_USE]

# sources
set parameters {}
foreach assignment [setting SYNTH_PARAMETERS] { lappend parameters -parameter $assignment }
foreach module [setting SYNTH_BLACKBOXES] { lappend parameters -blackbox $module }
read_rtl -top $top -unit_per_file -ignore_assertions {*}$parameters [setting DESIGN_FILES]

# registers and cells as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros
set_clock_gating -off

# timing
read_sdc -read_dir [setting SDC_SOURCE_DIR /opt/signoff] [setting SYNTH_SDC]

# instantiated clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort [setting SYNTH_EFFORT medium] -stages [setting SYNTH_STAGES $reports/stages]

# reports
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_wns > $reports/synth_wns.txt
write_netlist $netlist
