# Stage timing report

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB_FILE)

# Time against the built tree from the clock tree stage on, so that port
# delays count from the registers' mean clock arrival.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Take wires from the global routes once they exist.
if {$stage eq "grt"} {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# setup and hold over both corners
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_clock_skew
report_design_area
