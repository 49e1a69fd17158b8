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
# tiles. The broadcast and the configuration bus come from the bridge in the
# west, so their pins take the west part of the edge. The drain port and the
# read data go east to the merge and the engine. The clock and the scan ports
# stand in the middle.
set west [list 0 [expr {0.42 * $die_width}]]
set middle [list [expr {0.44 * $die_width}] [expr {0.56 * $die_width}]]
set east [list [expr {0.58 * $die_width}] $die_width]

set_io_pin_constraint -region top:[join $west -] \
    -pin_names [get_ports {rst_n tile_id* sample_* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_io_pin_constraint -region top:[join $middle -] \
    -pin_names [get_ports {clk_corr scan_en scan_in* scan_out*}]
set_io_pin_constraint -region top:[join $east -] \
    -pin_names [get_ports {cfg_rdata* drain_*}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude left:* -exclude right:* -exclude bottom:*
