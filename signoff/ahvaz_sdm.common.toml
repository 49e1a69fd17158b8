# ahvaz_sdm sign-off, the part that both speed grades share: the built files,
# the frozen outline and pins, SRAMs, inserted scan ports, shift budgets,
# allowances and clock-domain crossings. signoff/ahvaz_sdm.toml (the mission
# grade, 1.125 GHz) and signoff/ahvaz_sdm_1250.toml (the 1.25 GHz grade) each
# include it with their own locked limits, goals, modes, tile run and
# functional scan-port budgets, and judge the one layout.
design = "designs/ahvaz_sdm.json"

[files]
synth = "build/ahvaz_sdm/synth.v"
def = "build/ahvaz_sdm/final.def"
gds = "build/ahvaz_sdm/final.gds"

# Release 1.3 is placed and routed anew for the 1.25 GHz grade inside
# release 1.2's outline, ports and pins, so the top fits the chip's
# floorplan as it stands. The start is release 1.2's final DEF as
# make release-1.2 rebuilds it.
[frozen]
start = "build/releases/1.2/src/build/ahvaz_sdm/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is placed and routed anew inside release 1.2's outline, ports and pins"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement"

# In shift mode every port gets 40% of the 10 ns, as the tile's.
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
