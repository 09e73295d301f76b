# Stage timing report

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB_FILE)

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
source $::env(PROJECT_ROOT)/flow/scripts/corner_rc.tcl
corner_rc_estimates {slow fast}

# Extract routed wires, or take them from the global routes once they exist.
if {$stage in {route final}} {
    extract_spef $::env(CHECK_SPEF) $::env(CHECK_LEFS)
    read_corner_spef $::env(CHECK_SPEF) {slow fast}
} elseif {$stage eq "grt"} {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Time against the built tree from the clock tree stage on. Read the
# constraints once the wires are in, because the port budgets then count
# from the registers' mean clock arrival, which the wires move.
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

# constraint gaps and layout checks
puts "check unconstrained endpoints"
check_setup -verbose -unconstrained_endpoints
puts "check placement"
check_placement -verbose
foreach supply {VDD VSS} {
    puts "check supply $supply"
    if {[catch {check_power_grid -net $supply} result]} { puts "supply $supply unconnected: $result" }
}
if {$stage in {route final}} {
    puts "check wiring faults [check_wiring]"
}

# the netlist of this database, for the equivalence check
if {[info exists ::env(CHECK_NETLIST)]} {
    write_verilog $::env(CHECK_NETLIST)
}

# setup and hold over both corners
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# worst setup and hold path of each corner
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_clock_skew
report_design_area
