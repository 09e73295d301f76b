include = "signoff/pce_top.limits.toml"
design = "designs/pce_top.json"

# the flow's build folder (make BUILD_DIR); -D build=FOLDER for another
[vars]
build = "build/flow"

[files]
synth = "$build/pce_top/synth/pce_top.v"
def = "$build/pce_top/results/ihp-sg13g2/pce_top/base/6_final.def"
gds = "$build/pce_top/results/ihp-sg13g2/pce_top/base/6_final.gds"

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
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
reason = "each domain's reset state is copied into the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["irq_level"]
reason = "the interrupt level enters aclk through a two-flop synchronizer before the irq flop"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write", "u_cdc.held_address", "u_cdc.held_write_data", "u_cdc.held_strobe", "u_cdc.held_read_data", "u_cdc.held_error"]
reason = "bridge command and response words are held from their toggle until the synchronized acknowledge"
