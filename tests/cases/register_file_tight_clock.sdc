# Core clock 1.5 ns short

# Take the 1.5 ns as extra setup uncertainty, so that the level constraints
# stay as they are.
set_clock_uncertainty -setup 1.7 [get_clocks clk]
