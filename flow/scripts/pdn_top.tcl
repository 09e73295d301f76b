# Top power grid

# supply connections, SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*u_mem} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_mem} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*u_mem} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, TopMetal1 and TopMetal2 straps
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps, which the
# core grid does not reach, and tie those to TopMetal1. One VSS and one VDD
# strap serve each supply zone (periphery below 38.8 um, array above 45.5 um),
# so that the rest of Metal5 over the feeder strip carries the symbol bus.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE -halo 2
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 5.0 -pitch 60.0 -offset 12.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Tie each tile's Metal5 supply pins to the TopMetal1 straps above them.
define_pdn_grid -name tile -macro -cells pce_tile -voltage_domains CORE -halo 2
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
