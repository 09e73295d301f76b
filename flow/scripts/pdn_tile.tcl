# Tile power grid

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1, upright straps on Metal4 and the tile's supply pins on
# Metal5 straps, which the top joins from TopMetal1.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 1.8 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid tile -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45 -extend_to_boundary
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
