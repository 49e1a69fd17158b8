# ahvaz_sdm ECO settings

# scenes
set eco_modes {func shift}
set eco_corners {SS FF}

# margins
# Slew and load margins are taken before routing (setup.tcl), so the ECO
# mends only what is left over the limits. Its extracted timing matched
# sign-off's to 0.1 ps in release 1.0, and hold aimed at 1 ps until release
# 1.3, whose hold guard leaves every endpoint that the sign-off's timer reads
# over the margin as it is: at 1 ps the 800 ps top then kept crossing-bus
# inputs at +1.0 ps at FF, under release 1.2's +1.9 ps, so hold aims at
# 2 ps. Setup aims at
# 15 ps, because the slew and hold repairs of the same rounds cost setup:
# aiming at 5 ps, the ECO took the routed top from 12.7 to 5.6 ps, and at
# 15 ps to 16.5 ps.
set eco_setup_margin 15
set eco_hold_margin 2
set eco_slew_margin 0

# cells
set eco_dont_use $dont_use

# untouched
# Besides the clock tree and the registers at the ports, the crossing bus
# stages keep their cells and places under the tile pins.
set eco_port_skip {clk_corr pclk rst_corr_n presetn scan_en scan_in* scan_out*}
set eco_untouched {*u_crossing*}
