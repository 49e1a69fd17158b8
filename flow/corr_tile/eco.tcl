# corr_tile ECO settings

# scenes
set eco_modes {func shift}
set eco_corners {SS FF}

# margins
set eco_setup_margin 5
set eco_hold_margin 6
set eco_slew_margin 0

# cells
# Sizing and new buffers draw on the same cells as the rest of the flow.
set eco_dont_use $dont_use

# untouched
# Besides the clock tree, the registers at the ports keep their cells, since
# the top's timing of the tile rests on them. Static and scan ports are left
# out of that search.
set eco_port_skip {clk_corr rst_n tile_id* scan_en scan_in* scan_out*}
set eco_untouched {}
