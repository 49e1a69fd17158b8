# corr_tile sign-off at the mission grade, 1.125 GHz (889 ps): the correlator
# tile, hardened once and placed twelve times
include = ["signoff/corr_tile.limits.toml", "signoff/corr_tile.common.toml"]

# power at the mission grade as release 1.2's goal (4.01 mW there); cell area up to
# release 1.0's (2,903.14 um2), so that release 1.2's recovery may be spent
# on speed
[[goal]]
figure = "power_mw"
max = 4.60

[[goal]]
figure = "cell_area_um2"
max = 2903.2

[[mode]]
name = "func"
sdc = ["constraints/corr_tile.func.sdc"]
vars = { CLK_CORR_PERIOD = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/corr_tile.shift.sdc"]
vars = { CLK_CORR_PERIOD = "889" }

# 40% of the 889 ps period outside the tile on each side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
