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

# The tile is tested where it stands, in the top's bench, which holds the
# engine's SRAMs.
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "cfg_addr is the APB byte address, whose bits 1:0 the register map ignores"

# The tile's own port budgets: the top's broadcast, configuration and drain
# registers sit in the spine beside the tile's pins, so 40% of the cycle is
# given to the outside on each side.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
