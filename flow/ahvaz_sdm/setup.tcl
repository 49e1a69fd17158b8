# ahvaz_sdm settings, by stage

set block ahvaz_sdm

# kit
set corner SS
set flavours {LVT RVT SLVT}
set dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}
set max_slvt_share 0.28

# macros
# The tile is a black box in synthesis and a hardened block in layout, with a
# Liberty view of its own at each corner. The SRAMs have a typical view only,
# which serves every corner.
set synth_blackboxes {corr_tile}
set macro_lefs [list build/corr_tile/corr_tile.lef \
    [kit_dir]/lef/fakeram_256x64.lef [kit_dir]/lef/fakeram7_256x32.lef]
set macro_liberty {}
foreach view_corner {SS FF} {
    dict set macro_liberty $view_corner [list build/corr_tile/corr_tile_$view_corner.lib \
        [kit_dir]/lib/NLDM/fakeram_256x64.lib [kit_dir]/lib/NLDM/fakeram7_256x32.lib]
}

# The kit ships no layout of the SRAMs, so they stay empty cells in the GDS,
# which sign-off takes as their LEF pins.
set macro_gds [list build/corr_tile/final.gds]
set macros_without_layout {fakeram_256x64 fakeram7_256x32}

# floorplan
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# layers
# The top routes on M1 to M7, and M6 and M7 cross the tiles. M8 and M9 carry
# the power mesh only.
set signal_layers M2-M7
set clock_layers M4-M7

# scan
# Each chain stays within one clock, and scan_groups gives each clock's
# number of chains in port order. The RTL runs chains 0 to 6 through seven
# or six tile chains each, and the top's clk_corr flops follow the last tile
# in shares that even out the totals, taken from the tiles' own chain lists.
# Chain 7 holds the pclk flops alone.
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_groups {clk_corr 7 pclk 1}

# A chain that ends on a synchroniser's first stage would carry its
# metastable output to a port, so no chain ends there.
set scan_last_barred {*first_stage*}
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
# Timing-driven placement spread the engine's registers along their long
# paths over the whole die, such as the configuration words, which the
# bridge writes in the west and the engine reads in the east. Each gated word
# then needed a tree as wide as the die behind its clock gate, which made it
# the latest branch, put the registers about 900 ps behind the clock port
# and left the gates' enables 370 ps short. The top is placed for wire
# length, and repair after placement takes care of timing.
set place_density 0.55
set place_timing_driven 0

# timing from the clock tree on
# Slew and load are repaired behind the tree 15% under their limits: the
# first whole sign-off of release 1.0 found 75 pins over the slew limit at
# SS, on long nets from single-strength flops, that estimates had passed, and
# a 15% margin on the extracted wires cured them. Hold is repaired once, on
# the global routes, to 8 ps: in release 1.2's layouts two endpoints near the
# 4 ps used then fell 4.5 and 7.4 ps from the global routes to the extracted
# wires. The SRAM pins need
# their own 50 ps of hold at every corner, which the Liberty view carries.
# Hold takes the smallest delay cell alone: the larger ones are 3.7 times
# slower at SS than at FF, and with them the hold strings on the crossing
# bus's inputs missed setup at SS by 7.7 ps in a trial.
set modes {func shift}
set corners {SS FF}
set setup_margin 5
set slew_margin 15
set hold_margin 8
set hold_cells {HB1xp67_ASAP7_75t_*}

# Output ports are left to sign-off once the tree is built. The layout
# tool times an output's budget from the reference register's arrival as a
# capturing clock (early for setup, late for hold, with reconvergence credit),
# and sign-off's timer from the arrival of the same edge as the launch (late
# for setup, early for hold). With about 780 ps of insertion at SS, the tool
# read mem_wr_out about 100 ps worse than sign-off for setup and 35 to 60 ps
# worse for hold: it put up to six hold cells on 106 crossing-bus outputs
# that sign-off read at +47 ps or more without any, and the ECO stage
# rebuffered the third stage for setup that sign-off read at +105 ps.
set untimed_outputs 1

# routing
# Design repair on the global routes did not finish in 15 minutes at the
# top, with or without the incremental router, so slew and load are left to
# the repairs of placement, the tree and the ECO stage.
set layer_adjustment 0.25
set repair_design_routed 0
set bottom_layer M2
set top_layer M7

# fill
set fill_cells [kit_fill_cells]
