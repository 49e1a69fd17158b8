# corr_tile sign-off: the correlator tile, hardened once and placed twelve times
include = "signoff/corr_tile.limits.toml"
design = "designs/corr_tile.json"

[files]
synth = "build/corr_tile/synth.v"
def = "build/corr_tile/final.def"
gds = "build/corr_tile/final.gds"

# Release 1.2 recovers power and area at release 1.0's outline and pins, so
# the tile fits the chip's floorplan as it stands. The start is release
# 1.0's final DEF as make release-1.0 rebuilds it.
[frozen]
start = "build/releases/1.0/src/build/corr_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is placed and routed anew inside release 1.0's outline, ports and pins"

# power and area of release 1.2 against release 1.0 (5.11 mW, 2,903.14 um2)
[[goal]]
figure = "power_mw"
max = 4.60

[[goal]]
figure = "cell_area_um2"
max = 2903.2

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
