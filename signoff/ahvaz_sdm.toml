# ahvaz_sdm sign-off: the top, with twelve correlator tiles and six SRAMs
include = "signoff/ahvaz_sdm.limits.toml"
design = "designs/ahvaz_sdm.json"

[files]
synth = "build/ahvaz_sdm/synth.v"
def = "build/ahvaz_sdm/final.def"
gds = "build/ahvaz_sdm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ahvaz_sdm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahvaz_sdm.shift.sdc"]

[[macro]]
name = "corr_tile"
lef = "build/corr_tile/corr_tile.lef"
gds = "build/corr_tile/final.gds"
lib = { slow = "build/corr_tile/corr_tile_SS.lib", typical = "build/corr_tile/corr_tile_TT.lib", fast = "build/corr_tile/corr_tile_FF.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement"

# Scan ports carry no function in the functional mode; they get 10% of the
# period outside. In shift mode every port gets 40% of the 10 ns, as the tile's.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.089]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.089]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
