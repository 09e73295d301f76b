include = "signoff/pce_top_eco1.limits.toml"
design = "designs/pce_top_eco1.json"

# the flow's build folder (make BUILD_DIR); -D build=FOLDER for another
[vars]
build = "build/flow"

[files]
synth = "$build/pce_top_eco1/synth/pce_top.v"
def = "$build/pce_top/results/ihp-sg13g2/pce_top/eco1/6_final.def"
gds = "$build/pce_top/results/ihp-sg13g2/pce_top/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "pce_tile"
lef = "$build/pce_tile/views/pce_tile.lef"
gds = "$build/pce_tile/results/ihp-sg13g2/pce_tile/base/6_final.gds"
lib = { slow = "$build/pce_tile/views/pce_tile_slow.lib", typical = "$build/pce_tile/views/pce_tile_typ.lib", fast = "$build/pce_tile/views/pce_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# In shift mode test_mode bypasses the reset synchronizers, so that the tester
# drives every flop's reset directly.
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift mode"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge"]
reason = "register bridge request and acknowledge toggles, each through a four-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_axi_reset_sync.stage[1]", "u_core_reset_sync.stage[1]"]
reason = "each domain's synchronized reset state is copied into the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_level"]
reason = "the interrupt level enters aclk through a two-flop synchronizer before the irq flop"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write", "u_cdc.held_address", "u_cdc.held_write_data", "u_cdc.held_strobe", "u_cdc.held_read_data", "u_cdc.held_error"]
reason = "bridge command and response words are held from their toggle until the synchronized acknowledge"

# Registers sit at word addresses, and no writable register has a bit above
# 23, so these AXI4-Lite inputs have no use.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "address bits 1:0 are ignored, and no writable register has bits 31:24, so those write data bits and their strobe are never used"

# The kit's extra rules run on one core and had not ended after 140 minutes
# on this 7 mm2 outline, so the top runs the main rules, as a release does.
# The tile, whose GDS the top takes in, runs both.
[decks]
extra_rules = false

# ECO 1 is made on the top's final database (flow variant base)
[frozen]
start = "$build/pce_top/results/ihp-sg13g2/pce_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new IRQ_ENABLE bits 4:3 are two new flops on the register bank's gated
# clock, so the tree gains two sinks. The 19 cells of the released read-data
# and irq_level cones that drive nothing once the new cones are in are taken
# out, as the patch's sweep lists them before layout.
except = ["u_regs.irq_enable[3]$_DFFE_PP0P_", "u_regs.irq_enable[4]$_DFFE_PP0P_",
    "_06370_", "_06522_", "_06527_", "_06532_", "_06535_", "_06536_", "_06539_", "_06540_", "_06542_", "_06544_",
    "_06545_", "_06555_", "_06556_", "_06559_", "_06562_", "_06563_", "_06565_", "_11331_", "rebuffer5820"]
reason = "revision 2 adds the flops of IRQ_ENABLE bits 4:3 as clock tree sinks, and removes the released gates that the patched cones leave without a load"

# The ECO's own bounds, taken from the patch of the synthesized RTL before
# the layout run: 24 gates and 2 flops, and one buffer for each of the 38
# released nets that a new cell reads, so that released paths see one small
# load more. No released cell moves. The router rewires the nets of the new
# and swept cells and their neighbours, bounded at two wires over each new
# cell (296 in all).
[[goal]]
figure = "cells_added"
max = 64

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 296
