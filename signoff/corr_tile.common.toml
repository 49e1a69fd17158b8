# corr_tile sign-off, the part that both speed grades share: the built files,
# the frozen outline and pins, macros, inserted scan ports and the port
# drivers. signoff/corr_tile.toml (the mission grade, 1.125 GHz) and
# signoff/corr_tile_1250.toml (the 1.25 GHz grade) each include it with their
# own locked limits, goals, modes and functional port budgets, and judge the
# one layout.
design = "designs/corr_tile.json"

[files]
synth = "build/corr_tile/synth.v"
def = "build/corr_tile/final.def"
gds = "build/corr_tile/final.gds"

# Release 1.3 is placed and routed anew for the 1.25 GHz grade inside
# release 1.2's outline, ports and pins, so the tile fits the chip's
# floorplan as it stands. The start is release 1.2's final DEF as
# make release-1.2 rebuilds it.
[frozen]
start = "build/releases/1.2/src/build/corr_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is placed and routed anew inside release 1.2's outline, ports and pins"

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

# The top places each drain beat by drain_group, so it cannot see a tile that
# sends its groups out of order, nor drain outputs left set between drains.
# This bench drives the tile at its own ports as the top does and checks the
# drain and read protocol of Ahvaz-SDM interface, "Tile ports", in every
# cycle, at two tile numbers so that every tile_id bit is seen at 0 and at 1.
[[extra_bench]]
top = "corr_tile_tb"
files = ["tb/corr_tile_tb.sv"]
timescale = "1ns/1ps"
# The map_commit run holds a tap map write through the pass of slots 1 and 3
# to slot 0's context load, 32 samples before its next period, which must
# stay full.
plusargs = ["+tile=5", "+tile=10", "+test=map_commit +tile=5"]

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "cfg_addr is the APB byte address, whose bits 1:0 the register map ignores"

# The tile's own port budgets: the top's broadcast, configuration and drain
# registers sit in the spine beside the tile's pins, so 40% of the cycle is
# given to the outside on each side (the functional budgets stand in each
# grade's file).
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
