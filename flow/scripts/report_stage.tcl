# Stage timing report

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# setup and hold over both corners
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 1 -format end
report_design_area
