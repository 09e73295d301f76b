# Lehigh-PCE tile partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 58000                      # ceiling: twice the planned 29,000 cells a tile

[limits]
ir_drop_pct = 2.0                  # the tile's share of the 3% a rail; the top takes 1.0

[routing]
top_layer = "Metal5"               # tiles route on Metal1 to Metal5
top_supply_layer = "Metal5"

# core clock, functional mode: 150 MHz, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

# scan shift at 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at RTL freeze: 64% utilization of the 731,800 um2 of cells that the
# frozen RTL synthesizes to gives a core of 1,143,438 um2, and the tile's die,
# edge margins included, stays within it.
[[goal]]
figure = "die_area_um2"
max = 1143438
