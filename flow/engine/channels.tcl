source [file join [file dirname [info script]] .. common setup.tcl]
set stage [setting CHANNEL_STAGE 6_final]
set out_file [setting CHANNEL_REPORT]
if {$out_file eq ""} { error "CHANNEL_REPORT is not set" }

read_db [setting RESULTS_DIR]/$stage.odb
set block [ord::get_db_block]

source [file join [file dirname [info script]] channel_density.tcl]
set figures [channel_densities $block]

set out [open $out_file w]
puts $out [join {channel x0 y0 x1 y1 area_um2 cells buffers cell_area_um2 density} "\t"]
dict for {channel figure} $figures {
    lassign $figure bounds cells buffers used
    lassign $bounds x0 y0 x1 y1
    set size [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts $out [join [list $channel {*}[lmap value $bounds { format %.1f $value }] [format %.1f $size] $cells $buffers \
                         [format %.1f $used] [format %.3f [expr {$used / $size}]]] "\t"]
}
close $out
puts "channel densities of $stage written to $out_file"
