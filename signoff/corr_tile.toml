# corr_tile sign-off: the correlator tile, hardened once and placed twelve times
include = "signoff/corr_tile.limits.toml"
design = "designs/corr_tile.json"

[files]
synth = "build/corr_tile/synth.v"
def = "build/corr_tile/final.def"
gds = "build/corr_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement"
