# corr_tile floorplan: outline, rows, well taps and pins

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# pins
# Every pin is on the north edge, which faces the spine in both rows of
# tiles. The pins stand where release 1.0 placed them (pins.tcl), so that
# the top and the chip keep their floorplan: the pin placer put them by the
# netlist, and moved them when the netlist changed.
proc place_tile_pin {name layer x1 y1 x2 y2} {
    set block [ord::get_db_block]
    if {[$block getDbUnitsPerMicron] != 1000} {
        error "floorplan: pins.tcl is in 1000 units a micron, the block in [$block getDbUnitsPerMicron]"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: no port $name for its released pin"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
}
source flow/corr_tile/pins.tcl
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "floorplan: port [$bterm getName] has no released pin"
    }
}
