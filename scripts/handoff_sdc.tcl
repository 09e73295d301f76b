# Read a mode's constraints back on the final netlists

foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(LEVEL)

read_sdc $::env(MODE_SDC)
puts "handoff_sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
puts "handoff_sdc: end"
