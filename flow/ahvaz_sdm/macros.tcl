# ahvaz_sdm macro placement: twelve tiles in two rows and two columns of SRAMs

proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# tiles
# The bottom row is placed R0 and the top row MX, so that every tile's pin
# edge faces the spine. Tiles 0 to 5 run west to east in the bottom row and
# tiles 6 to 11 run back east to west in the top row. The RTL links the tile
# scan chains in number order, so each link runs to the next tile along the
# spine.
set core_x $core_margin
set core_y $core_margin
set tile_at [dict create]
for {set tile 0} {$tile < 12} {incr tile} {
    set inst [$top findInst u_tile_$tile]
    if {$inst eq "NULL"} {
        error "floorplan: no instance u_tile_$tile"
    }
    if {$tile < 6} {
        set row 0
        set column $tile
        set y [expr {$core_y + $bottom_row_y}]
        set orient R0
    } else {
        set row 1
        set column [expr {11 - $tile}]
        set y [expr {$core_y + $top_row_y}]
        set orient MX
    }
    set x [expr {$core_x + $array_west + $column * $tile_pitch}]
    place_fixed $inst $x $y $orient
    dict set tile_at $row $column $inst
}

# SRAMs
# Each bank's coherent and power SRAMs face each other across the engine.
# The columns leave an opening at the height of the spine, so that the
# spine's rows run on into the engine and carry the drain merge to it. Even
# banks stack upwards from the top of the opening and odd banks downwards
# from its bottom, which gives 0 and 2 above and 1 (and 3, with four banks)
# below. Their pins are on M4, so their origins lie on its pitch of 0.048 um.
set sram_step 0.048
set banks {}
foreach inst [$top getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x64 fakeram7_256x32}} {
        continue
    }
    if {![regexp {u_(coh|pow)_bank_([0-9]+)} [$inst getName] -> kind bank]} {
        error "floorplan: SRAM [$inst getName] is in no bank wrapper"
    }
    dict set banks $kind $bank $inst
}
set bank_count [dict size [dict get $banks coh]]
if {[dict size [dict get $banks pow]] != $bank_count || $bank_count < 3 || $bank_count > 4} {
    error "floorplan: expected three or four banks of each SRAM, found [dict keys [dict get $banks coh]] and [dict keys [dict get $banks pow]]"
}

set coherent_master [[dict get $banks coh 0] getMaster]
set power_master [[dict get $banks pow 0] getMaster]
set sram_height [to_microns [$coherent_master getHeight]]
set coherent_x [expr {$core_x + $array_west + $array_width + $tile_pitch - $tile_width}]
set power_x [grid_down [expr {$core_x + $core_width - [to_microns [$power_master getWidth]]}] $macro_step]
set opening_top [grid_up [expr {$core_y + $spine_top}] $sram_step]
set opening_bottom [grid_down [expr {$core_y + $spine_bottom}] $sram_step]
# SRAMs of one column stand 0.192 um apart. Abutted, the router could reach
# the pins at the corner of one only beside the next one's obstruction, and
# left spacing faults and shorts there.
set sram_gap [expr {4 * $sram_step}]
set bank_y [dict create]
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set step [expr {$bank / 2}]
    if {$bank % 2 == 0} {
        dict set bank_y $bank [expr {$opening_top + $step * ($sram_height + $sram_gap)}]
    } else {
        dict set bank_y $bank [expr {$opening_bottom - ($step + 1) * $sram_height - $step * $sram_gap}]
    }
}
set column_top [expr {[tcl::mathfunc::max {*}[dict values $bank_y]] + $sram_height}]

# The coherent SRAMs are mirrored, so that their pins face east to the
# engine, and the power SRAMs stay R0 with their pins facing west.
for {set bank 0} {$bank < $bank_count} {incr bank} {
    place_fixed [dict get $banks coh $bank] $coherent_x [dict get $bank_y $bank] MY
    place_fixed [dict get $banks pow $bank] $power_x [dict get $bank_y $bank] R0
}

# placed macros
foreach inst [$top getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "floorplan: %-40s %-4s at %.3f %.3f" [$inst getName] [$inst getOrient] \
            [to_microns [$box xMin]] [to_microns [$box yMin]]]
    }
}
