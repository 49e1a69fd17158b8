# corr_tile settings, by stage

set block corr_tile

# kit
set corner SS
set flavours {LVT RVT SLVT}
set dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}
set max_slvt_share 0.28

# floorplan
# The outline is sized from the trial placement so that the routed tile sits
# at 54% utilization. The placed trial at TAPS = 20 (scan flops, port buffers
# and repair included) had 2,750 um2 of cells and taps. The clock tree, hold
# buffers and the repairs after the tree are allowed another 8% on top of it,
# so the core is that area times 1.08 / 0.54, in the plan's proportions of 68
# by 109 um: 58.6 by 94.0 um of core and 60.8 by 96.1 um of outline. The
# floorplan check then holds the placed tile between 46% and 54%.
set placed_area_um2 2750.5
set routed_growth 1.08
set target_utilization 0.54
set utilization_band {0.46 0.54}
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set core_area_um2 [expr {$placed_area_um2 * $routed_growth / $target_utilization}]
set aspect [expr {109.0 / 68.0}]
set core_width [expr {$site_width * round(sqrt($core_area_um2 / $aspect) / $site_width)}]
set core_height [expr {$row_height * round(sqrt($core_area_um2 * $aspect) / $row_height)}]
set die_width [format %.3f [expr {$core_width + 2 * $core_margin}]]
set die_height [format %.3f [expr {$core_height + 2 * $core_margin}]]
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins and layers
set pin_edge top
set signal_layers M2-M5
set clock_layers M4-M5
set supply_layer M5

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# scan
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_chains 4
set scan_clock clk_corr
set scan_flops {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# placement
set place_density 0.62

# timing from the clock tree on
# Both modes are repaired at the slow and the fast corner. Slew and load
# are repaired behind the tree with no margin, since extraction found no
# slew or load miss that the estimates had passed. Hold is repaired once, on
# the global routes, to 8 ps: the top's flat timing reads hold inside the
# tile 4 to 6 ps worse than the tile alone does, and the worst hold slack
# fell 1.6 ps from the global routes to the extracted wires in release 1.0.
# The tree stage only mends real misses.
set modes {func shift}
set corners {SS FF}
set setup_margin 5
set slew_margin 0
set hold_margin 8
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing
set layer_adjustment 0.25
set bottom_layer M2
set top_layer M5

# fill
set fill_cells [kit_fill_cells]
