# Pictures of a layout stage of the top from its DEF: the cells and pins, and
# the power grid. PICTURE_DEF names the DEF and PICTURE the file prefix.

source flow/lib/kit.tcl
source flow/ahvaz_sdm/setup.tcl

read_kit_lefs $flavours
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set whole [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# cells, macros and pins
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $whole -resolution 0.25 $::env(PICTURE)_cells.png

# power grid
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area $whole -resolution 0.25 $::env(PICTURE)_grid.png

exit
