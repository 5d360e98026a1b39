# layout picture from a DEF, run by openroad under an offscreen display
source [file join [file dirname [info script]] setup.tcl]
read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] { read_lef $lef }
read_def [setting PICTURE_DEF]

proc draw_picture {} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/names" visible false
    # a placement picture draws cells and macro outlines only, with no metal or pin shapes
    if {[setting PICTURE_PLACED 0]} {
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Misc/Instances/names" visible true
    }
    # cells whose names match PICTURE_HIGHLIGHT stand out, as the spare groups do
    set pattern [setting PICTURE_HIGHLIGHT]
    if {$pattern ne ""} {
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            gui::highlight_inst [$inst getName] 0
            incr count
        }
        if {!$count} { error "no instance matches $pattern" }
    }
    save_image -resolution [setting PICTURE_RESOLUTION 0.1] [file normalize [setting PICTURE_PNG]]
}
gui::show draw_picture false
