# ahvaz_sdm sign-off at the 1.25 GHz grade (800 ps): the top,
# with twelve correlator tiles and eight SRAMs (at TAPS = 20)
include = ["signoff/ahvaz_sdm_1250.limits.toml", "signoff/ahvaz_sdm.common.toml"]

# power at the 1.25 GHz grade, tiles included; cell
# area up to release 1.0's bound (5,810 um2), so that release 1.2's recovery
# may be spent on speed
[[goal]]
figure = "power_mw"
max = 112.0

[[goal]]
figure = "cell_area_um2"
max = 5810

# The workload bench run at this grade's period, so that power and drop are
# the 1.25 GHz grade's
[power]
workload = "test=workload +period_ns=0.8"

[[mode]]
name = "func"
sdc = ["constraints/ahvaz_sdm.func.sdc"]
vars = { CLK_CORR_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/ahvaz_sdm.shift.sdc"]
vars = { CLK_CORR_PERIOD = "800" }

# the tile's views, and its sign-off run at this grade, whose power each of
# the twelve copies counts
[[macro]]
name = "corr_tile"
lef = "build/corr_tile/corr_tile.lef"
gds = "build/corr_tile/final.gds"
lib = { slow = "build/corr_tile/corr_tile_SS.lib", typical = "build/corr_tile/corr_tile_TT.lib", fast = "build/corr_tile/corr_tile_FF.lib" }
report = "build/signoff/corr_tile_1250/report.json"

# Scan ports carry no function in the functional mode; they get 10% of the
# 800 ps period outside.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.080]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.080]
