# ahvaz_sdm floorplan: outline, rows, macros, keep-outs, crossing stages and pins

set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]

proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc to_microns {units} {
    return [expr {double($units) / $::dbu}]
}

# Rounds up or down to a multiple of the step, with a margin for float error
proc grid_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc grid_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# grids
# Macro origins lie on a 0.432 um grid in x, which is a whole number of
# sites (0.054) and of the M1, M3 and M5 track pitches (0.036 and 0.048), so
# that the tiles' north-edge pins sit on the top's tracks in both rows.
set row_height 0.27
set site_width 0.054
set macro_step 0.432

# sizes
# The tile outline comes from its abstract, so that the floorplan follows the
# tile when its trial placement resizes it.
set tile_master [[$top findInst u_tile_0] getMaster]
set tile_width [to_microns [$tile_master getWidth]]
set tile_height [to_microns [$tile_master getHeight]]

# Tiles stand 4 um apart, which is exactly the two 2 um halos, so no row is
# left between them. The spine between the tile rows holds the broadcast, the
# configuration bus, the drain merge and the second crossing stage, and stays
# within the 12 um channel limit. The north and south strips hold the first
# and third crossing stages. The west strip leaves rows of 20 um after the
# halo, well over the 14 um that tapcell needs for a tap in a row.
set macro_halo 2.0
set tile_gap 4.0
set spine_height 12.0
set strip_height 10.0
set west_width 22.0
set core_margin 2.16

# The east region holds the engine between the coherent SRAMs (16.72 um wide)
# and the power SRAMs (8.36 um) at the east edge. After the 4 um gap to the
# last tile and the halos, the engine has rows of about 27 um between the two
# columns.
set east_width 60.0

# The core is the west strip, six tiles with five gaps and the east region
# wide, and two strips, two tile rows and the spine high, on the macro and
# row grids. With 68 x 109 um tiles that gives a die of 515.4 x 254.3 um.
set tile_pitch [grid_up [expr {$tile_width + $tile_gap}] $macro_step]
set array_west [grid_up $west_width $macro_step]
set array_width [expr {5 * $tile_pitch + $tile_width}]
set bottom_row_y [grid_up $strip_height $row_height]
set top_row_y [grid_down [expr {$bottom_row_y + $tile_height + $spine_height}] $row_height]
set spine_bottom [expr {$bottom_row_y + $tile_height}]
set spine_top $top_row_y

set core_width [grid_up [expr {$array_west + $array_width + $east_width}] $macro_step]
set core_height [grid_up [expr {$top_row_y + $tile_height + $strip_height}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, pitch %.3f um, spine %.2f um" \
    $die_width $die_height $tile_width $tile_height $tile_pitch [expr {$spine_top - $spine_bottom}]]

# outline and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/ahvaz_sdm/macros.tcl

# well taps
# Rows within the halo of a macro are cut, and any sliver row that is left
# where a snapped macro widens a gap goes too, since it could get no tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# keep-outs
# The gaps between neighbouring tiles take no cells.
foreach row {0 1} {
    for {set column 0} {$column < 5} {incr column} {
        set west_box [[dict get $tile_at $row $column] getBBox]
        set east_box [[dict get $tile_at $row [expr {$column + 1}]] getBBox]
        odb::dbBlockage_create $top [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
    }
}

source flow/ahvaz_sdm/pins.tcl
source flow/ahvaz_sdm/crossing.tcl

# tie cells
# Synthesis leaves one tie cell of each kind for the whole top, and their
# nets would span the die to every tile's number and unused address bits.
# Each load gets a tie cell of its own. They are left unplaced, because
# their loads are not placed yet, and global placement puts them beside.
set tie_masters {}
foreach inst [$top getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] && $master ni $tie_masters} {
        lappend tie_masters $master
    }
}
foreach master $tie_masters {
    set cell [lindex [get_lib_cells */$master] 0]
    set output [lindex [get_lib_pins -of_objects $cell -filter "direction == output"] 0]
    repair_tie_fanout [get_name [get_property $cell library]]/$master/[get_name $output]
}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] in $tie_masters} {
        $inst setPlacementStatus NONE
    }
}
