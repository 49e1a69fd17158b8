# Picture of a block's final layout from its DEF, drawn by OpenROAD's viewer

set block $::env(BLOCK)
set build [expr {[info exists ::env(BUILD)] ? "$::env(BUILD)/$block" : "build/$block"}]
source flow/lib/kit.tcl
source flow/$block/setup.tcl

read_block_lefs $flavours
read_def $build/final.def

set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set whole [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# PICTURE_HIDE lists layers to leave out (the top's M6 and M7 cover its
# tiles), PICTURE_RESOLUTION sets um a pixel and PICTURE_FILE the file.
if {[info exists ::env(PICTURE_HIDE)]} {
    foreach layer $::env(PICTURE_HIDE) {
        gui::set_display_controls "Layers/$layer" visible false
    }
}
set resolution 0.05
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
set file $build/final.png
if {[info exists ::env(PICTURE_FILE)]} {
    set file $::env(PICTURE_FILE)
}
save_image -area $whole -resolution $resolution $file
