# pce_tile timing constraints

source /opt/signoff/sdc.tcl

# Take the mode from SIGNOFF_MODE. Without it (the layout flow) the func clocks
# apply and scan_en and test_mode stay free, so that shift paths get hold repair.
set mode func
set held 0
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
    set held 1
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
    set held 1
}

# core clock
if {$mode eq "shift"} {
    set period 40.0
    set setup_margin 1.2
    set port_budget 10.0
} else {
    set period 6.666
    set setup_margin 0.2
    set port_budget 3.6
}
create_clock -name clk -period $period [get_ports clk]

# Round 3% of the period up to a whole 10 ps, so that it is no less than 3%.
set_clock_uncertainty -setup $setup_margin [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# mode pins
if {$held && $mode eq "func"} {
    # Hold the scan controls inactive, because func mode has no scan shift.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$held && $mode eq "shift"} {
    # Hold test_mode in shift mode, which has scan_en free.
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# link, result, settings and scan ports
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
