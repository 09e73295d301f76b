# Synthesis script

# Read the run's settings from the make include.
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# read the libraries, slow corner first, macros last
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) { read_lef $lef }
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_STDCELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
set_thread_count $::env(SYNTH_THREADS)

# read the design
foreach box $::env(SYNTH_BLACKBOXES) { read_rtl -blackbox $box }
read_rtl -top $top {*}$::env(SYNTH_FILES)
set_reset_inputs $::env(SYNTH_RESETS)

# Keep every register by name, because the sign-off RTL check pairs registers
# one by one and cannot follow constant or merged ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

link_design $top

# Keep the instantiated gates behind pce_cgate, including those whose enable
# is constant, and infer more on the same test-enabled cell.
set_dont_touch [get_cells -hier -filter "ref_name == sg13g2_slgcp_1"]
set_clock_gating -cells sg13g2_slgcp_1

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out_dir/stages
report_results
report_wns
report_tns
report_cell_usage
report_design_area

write_netlist $out_dir/$top.v
