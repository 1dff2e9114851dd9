# ---------------------------------------------------------------------
# picture.tcl    Layout picture of one stage's DEF
# ---------------------------------------------------------------------

foreach lef [split $::env(PICTURE_LEFS) " "] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drawing needs the viewer's own context, so it runs through gui::show.
proc draw_picture {} {
    set die [[ord::get_db_block] getDieArea]
    set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]
    set width [ord::dbu_to_microns [$die dx]]
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    set supplies [expr {![info exists ::env(PICTURE_SUPPLIES)] || $::env(PICTURE_SUPPLIES)}]
    gui::set_display_controls "Nets/Power" visible $supplies
    gui::set_display_controls "Nets/Ground" visible $supplies
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    set pixels 1600
    if {[info exists ::env(PICTURE_PIXELS)]} {
        set pixels $::env(PICTURE_PIXELS)
    }
    save_image -area $area -resolution [expr {$width / double($pixels)}] $::env(PICTURE_PNG)
}
gui::show "draw_picture" false
