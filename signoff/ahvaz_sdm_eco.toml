# ahvaz_sdm ECO sign-off (release 1.1): the released top with STATUS.saturated,
# SAT_COUNT and ID revision 2 added by a functional ECO, on the release's tiles.
# The design is the patched copy that make eco-sources writes.
include = "signoff/ahvaz_sdm.limits.toml"
design = "build/eco/src/designs/ahvaz_sdm.json"

[files]
synth = "build/eco/ahvaz_sdm/synth.v"
def = "build/eco/ahvaz_sdm/final.def"
gds = "build/eco/ahvaz_sdm/final.gds"

# The released final layout is the start. The mesh's own layers are M8 and
# M9 with their vias (M1 carries only rails); M2 and M5 also carry signal
# wires, so the grid check holds them instead.
[frozen]
start = "build/ahvaz_sdm/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M1", "V7", "M8", "V8", "M9"]
except = []
reason = "to be filled from the first run"

# ECO targets: no released cell moves, and the cells added stay within twice
# the copied cones of the changed synthesis (552 cells with the 20 new
# registers), which leaves room for repair buffers
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1100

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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is the APB byte address, whose bits 1:0 the register map ignores"

[[allow]]
what = "constant_output"
names = ["metric_data[49]", "metric_data[50]", "metric_data[51]", "metric_data[52]", "metric_data[53]",
         "metric_data[54]", "metric_data[55]", "metric_data[56]", "metric_data[57]", "metric_data[58]",
         "metric_data[59]", "metric_data[60]", "metric_data[61]", "metric_data[62]", "metric_data[63]"]
reason = "a metric beat is 49 bits wide, and the FIFO ties the bus's upper 15 bits low"

# clock-domain crossings, all in the APB bridge and the reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_corr_n"]
reason = "asynchronous reset input of the clk_corr domain, synchronized by two flops (one pair for the reset tree, one beside the engine)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "asynchronous reset input of the pclk domain, synchronized by two flops in the bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.ack"]
reason = "the bridge's four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.rst_west_n"]
reason = "the clk_corr domain's reset state, seen by the APB side through a two-flop synchronizer so that it answers with PSLVERR"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_top", "u_bridge.held_tile", "u_bridge.held_write", "u_bridge.held_wdata", "u_bridge.held_addr"]
reason = "address, write flag and data held stable in pclk registers while the request is up, taken in clk_corr on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_hold"]
reason = "read data held in clk_corr registers while the acknowledge is up, taken in pclk on the synchronized acknowledge"
