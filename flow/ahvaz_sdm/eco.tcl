# ahvaz_sdm ECO settings

# scenes
set eco_modes {func shift}
set eco_corners {SS FF}

# margins
# Repair aims 15% under the slew and load limits: the first whole sign-off
# found 75 pins over the slew limit at SS, on long nets from single-strength
# flops, which the estimates had passed. Setup aims at 15 ps, because the
# slew and hold repairs of the same rounds cost setup: aiming at 5 ps, the
# ECO took the routed top from 12.7 to 5.6 ps, and at 15 ps to 16.5 ps.
set eco_setup_margin 15
set eco_hold_margin 10
set eco_slew_margin 15

# cells
set eco_dont_use $dont_use

# untouched
# Besides the clock tree and the registers at the ports, the crossing bus
# stages keep their cells and places under the tile pins.
set eco_port_skip {clk_corr pclk rst_corr_n presetn scan_en scan_in* scan_out*}
set eco_untouched {*u_crossing*}
