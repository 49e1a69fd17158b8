# corr_tile sign-off at the 1.25 GHz grade (800 ps): the correlator
# tile, hardened once and placed twelve times
include = ["signoff/corr_tile_1250.limits.toml", "signoff/corr_tile.common.toml"]

# power at the 1.25 GHz grade; cell area up to
# release 1.0's (2,903.14 um2), so that release 1.2's recovery may be spent
# on speed
[[goal]]
figure = "power_mw"
max = 4.70

[[goal]]
figure = "cell_area_um2"
max = 2903.2

# The workload bench run at this grade's period, so that power and drop are
# the 1.25 GHz grade's
[power]
workload = "test=workload +period_ns=0.8"

[[mode]]
name = "func"
sdc = ["constraints/corr_tile.func.sdc"]
vars = { CLK_CORR_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/corr_tile.shift.sdc"]
vars = { CLK_CORR_PERIOD = "800" }

# 40% of the 800 ps period outside the tile on each side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
