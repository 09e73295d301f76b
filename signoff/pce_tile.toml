include = "signoff/pce_tile.limits.toml"
design = "designs/pce_tile.json"

# the flow's build folder (make BUILD_DIR); -D build=FOLDER for another
[vars]
build = "build/flow"

[files]
synth = "$build/pce_tile/synth/pce_tile.v"
def = "$build/pce_tile/results/ihp-sg13g2/pce_tile/base/6_final.def"
gds = "$build/pce_tile/results/ihp-sg13g2/pce_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pce_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_tile.sdc"]

# Tile port budgets. Every tile input goes into a flop and every output comes
# from one, so a tile-to-tile path is two tile halves and one channel. With
# 3.6 ns on each side, each half keeps 6.666 - 3.6 = 3.07 ns inside the tile,
# and the two budgets (7.2 ns) leave 7.2 - 6.666 = 0.53 ns for the channel's
# wire and buffers, the 0.2 ns setup uncertainty and the clock arrival
# difference between neighbouring tiles. Top-level paths to and from a tile
# (feeder, writer, register bank) get the same 3.6 ns at the top.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15

# The tile holds no SRAM. Its bench is the top-level testbench with the tile
# as dut.u_tile0, whose feeder and output banks instantiate the SRAM, so the
# bench and the gate-level runs need the SRAM's model: without this entry
# neither builds (MODMISSING on rtl/pce_sram.sv).
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The tile has no reset synchronizer or other test-only logic, so nothing
# reads test_mode. The port stays because the floorplan's pin list gives the
# tile the same test pins as the top.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no logic that depends on test mode; the pin is kept so that the tile's test pins match the top's"
