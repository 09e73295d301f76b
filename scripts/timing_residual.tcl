# Endpoint slack on given parasitics

set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set ::env(RC_CORNER) $corner
source $::env(PROJECT_ROOT)/flow/scripts/corner_rc.tcl

# read one corner's libraries and the final layout
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB_FILE)

# Scale the flow's nominal SPEF as the flow does. Sign-off's SPEF already
# carries its corner's capacitance unit.
if {$::env(SPEF_SCALE) eq "flow"} {
    read_spef [corner_spef_copy $::env(SPEF_FILE) $corner $::env(OUT_DIR) parasitics_$corner.spef]
} else {
    read_spef $::env(SPEF_FILE)
}

# Read the constraints after the wires, because their port budgets pick the
# register nearest the mean clock arrival when they are read.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# list the worst endpoints with their slack
set check [expr {$corner eq "fast" ? "min" : "max"}]
set out [open $::env(OUT_FILE) w]
foreach path [find_timing_paths -path_delay $check -group_path_count $::env(PATHS) -endpoint_path_count 1 -sort_by_slack] {
    puts $out "[get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]"
}
close $out
puts "timing_residual: wrote $::env(OUT_FILE)"
