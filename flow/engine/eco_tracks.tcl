# tracks kept free in the south channel for the particle pins that the ECO moves to the south edge;
# the blockage is laid after the grid and spares its vias, so the rails under it stay fed
set eco_layer [[ord::get_db_tech] findLayer [setting ECO_TRACK_LAYER M4]]
set eco_band [expr {[setting ECO_PIN_TRACKS 66] * [microns [$eco_layer getPitch]]}]
set eco_bottom 1.0
set eco_obstruction [odb::dbObstruction_create $block $eco_layer [dbu [expr {$width / 2}]] [dbu $eco_bottom] \
    [dbu [expr {$width - 1.0}]] [dbu [expr {$eco_bottom + $eco_band}]]]
$eco_obstruction setExceptPGNetsObstruction
puts [format "ECO tracks: %s from %.1f to %.1f um, y %.2f to %.2f um" [$eco_layer getName] \
    [expr {$width / 2}] [expr {$width - 1.0}] $eco_bottom [expr {$eco_bottom + $eco_band}]]
