# Tightened hold margin for the flat timing check

# Raise the core clock's hold uncertainty from 0.05 ns to 0.4 ns, which no
# routed layout meets, so that the flat check must fail on hold.
set_clock_uncertainty -hold 0.4 [get_clocks clk]
