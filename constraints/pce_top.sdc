# pce_top timing constraints

source /opt/signoff/sdc.tcl

# Take the mode from SIGNOFF_MODE. Without it (the layout flow) the func clocks
# apply, test_mode is held low and scan_en stays free, so that shift paths get
# hold repair.
set mode func
set held 0
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
    set held 1
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
    set held 1
}
set shift [expr {$mode eq "shift"}]

# core clock
create_clock -name clk -period [expr {$shift ? 40.0 : 6.666}] [get_ports clk]

# AXI4-Lite clock, asynchronous to clk. Its period is set to exactly twice
# the core period (13.332 ns, under the 13.333 ns limit), because the timer
# otherwise finds no common period and times clk-to-aclk paths over 0 ns.
create_clock -name aclk -period [expr {$shift ? 40.0 : 13.332}] [get_ports aclk]

# Round 3% of each period up to a whole 10 ps, so that it is no less than 3%.
set_clock_uncertainty -setup [expr {$shift ? 1.2 : 0.2}] [get_clocks clk]
set_clock_uncertainty -setup [expr {$shift ? 1.2 : 0.4}] [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk aclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# mode pins
if {$held && !$shift} {
    # Hold the scan controls inactive, because func mode has no scan shift.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$held && $shift} {
    # Hold test_mode in shift mode, which has scan_en free.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Hold test_mode low in the layout flow. It is static in every mode, and
    # left free it times the reset bypass from its north pin across the die.
    # scan_en stays free, so that shift paths still get hold repair.
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets in func mode; shift mode gives every port 10 ns.
proc budget {func_ns} {
    upvar shift shift
    expr {$shift ? 10.0 : $func_ns}
}
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# estimate stream
set est_inputs [get_ports {est_valid est_first est_last est_data*}]
set_input_delay {*}$core -max [budget 2.7] $est_inputs
set_input_delay {*}$core -min 0.0 $est_inputs
set_output_delay {*}$core -max [budget 2.7] [get_ports est_ready]
set_output_delay {*}$core -min 0.0 [get_ports est_ready]

# coefficient stream and symbol strobe
set coef_inputs [get_ports {coef_ready coef_sym_strobe}]
set coef_outputs [get_ports {coef_valid coef_first coef_last coef_data*}]
set_input_delay {*}$core -max [budget 3.3] $coef_inputs
set_input_delay {*}$core -min 0.0 $coef_inputs
set_output_delay {*}$core -max [budget 3.3] $coef_outputs
set_output_delay {*}$core -min 0.0 $coef_outputs

# symbol bus
set_input_delay {*}$core -max [budget 3.0] [get_ports sym_in*]
set_input_delay {*}$core -min 0.0 [get_ports sym_in*]
set_output_delay {*}$core -max [budget 3.0] [get_ports sym_out*]
set_output_delay {*}$core -min 0.0 [get_ports sym_out*]

# AXI4-Lite slave and interrupt
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$axi -max [budget 5.3] $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max [budget 5.3] $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Scan controls and chains: chain 0 holds the aclk flops, chains 1 to 19 the
# core's and the tiles'.
set core_scan_inputs [lsearch -all -inline -not -exact [get_ports {scan_en test_mode scan_in*}] [get_ports {scan_in[0]}]]
set core_scan_outputs [lsearch -all -inline -not -exact [get_ports scan_out*] [get_ports {scan_out[0]}]]
set_input_delay {*}$core -max [budget 2.7] $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max [budget 2.7] $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$axi -max [budget 2.7] [get_ports {scan_in[0]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$axi -max [budget 2.7] [get_ports {scan_out[0]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[0]}]

# asynchronous resets
# rst_n and aresetn are asserted at any time and released only through the
# reset synchronizers (or, in test mode, by the tester), so they are bounded
# to one core period instead of timed to a clock, and hold does not apply.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# crossings from aclk into clk
# The bridge's request toggle enters a four-flop synchronizer, so only its
# path to the first stage is bounded, to one core period.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks aclk] -to [get_pins {*u_request_sync.stage?0?*/D}]
set_false_path -hold -from [get_clocks aclk] -to [get_pins {*u_request_sync.stage?0?*/D}]

# The AXI side's reset state enters the core through a two-flop
# synchronizer, so its path to the first stage is bounded to one core period.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks aclk] -to [get_pins {*u_axi_running_sync.stage?0?*/D}]
set_false_path -hold -from [get_clocks aclk] -to [get_pins {*u_axi_running_sync.stage?0?*/D}]

# The bridge's command (write flag, address, data, strobes) is held from the
# request toggle until the acknowledge returns, and the core reads it only
# after the synchronized toggle, so its paths into clk are bounded to one
# core period.
set held_command [get_cells {*u_cdc.held_write* *u_cdc.held_address* *u_cdc.held_strobe*}]
set_max_delay 6.666 -ignore_clock_latency -from $held_command -to [get_clocks clk]
set_false_path -hold -from $held_command -to [get_clocks clk]

# crossings from clk into aclk
# The bridge's acknowledge toggle enters a four-flop synchronizer in aclk, so
# only its path to the first stage is bounded.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {*u_acknowledge_sync.stage?0?*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {*u_acknowledge_sync.stage?0?*/D}]

# The core's reset state enters aclk through a two-flop synchronizer, so its
# path to the first stage is bounded to one core period.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {*u_core_running_sync.stage?0?*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {*u_core_running_sync.stage?0?*/D}]

# The interrupt level passes a two-flop synchronizer into aclk before the
# irq flop, so its path to the first stage is bounded to one core period.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {*u_irq_sync.stage?0?*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {*u_irq_sync.stage?0?*/D}]

# The bridge's response (read data, error) is held in the core from before
# the acknowledge toggle until the next request, and the AXI side reads it
# only after the synchronized acknowledge, so its paths into aclk are bounded
# to one core period.
set held_response [get_cells {*u_cdc.held_read_data* *u_cdc.held_error*}]
set_max_delay 6.666 -ignore_clock_latency -from $held_response -to [get_clocks aclk]
set_false_path -hold -from $held_response -to [get_clocks aclk]
