# Lehigh-PCE top level, first functional ECO: the specification's limits, the same as the top's
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                      # ceiling: twice the planned 18,000 cells at the top

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% a rail; each tile takes 2.0

[routing]
top_layer = "TopMetal1"            # top signals on Metal1 to TopMetal1
top_supply_layer = "TopMetal2"     # the top grid uses Metal5, TopMetal1 and TopMetal2

[timing]
max_delay_ns = 6.666               # bound on a crossing or an asynchronous input: one core period

# functional mode: core 150 MHz and AXI4-Lite 75 MHz, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = ["clk", "aclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# functional port budgets, against the mean clock arrival at the registers
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["sym_in*", "sym_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every other port in functional mode (scan outputs among them)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

# scan shift: every port, a quarter of the 40 ns period each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15

# the outline stays within 7 mm2
[[goal]]
figure = "die_area_um2"
max = 7000000

# a rectangle twice as wide as tall
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01

# throughput: at most 400 cycles a tone, from the testbench's FIGURE tone_cycles line
[[goal]]
figure = "bench_tone_cycles"
max = 400
