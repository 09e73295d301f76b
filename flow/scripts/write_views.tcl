# Tile abstract views

set corner $::env(CORNER)
set views $::env(VIEWS)
set platform $::env(PLATFORM_DIR)
set corner_lib [dict get {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $corner]

# one corner in this session, so that the view gets that corner's delays
read_liberty $platform/lib/$corner_lib
set source_db $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS)/$source_db.odb

# Drop set_driving_cell, because the model would count the slow library's
# driver into every arc of the clock port, and the derates, which the top
# applies to the model's arcs again.
set source [open $::env(LEVEL_SDC)]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
regsub -all -line {^set_timing_derate .*$} $text {} text
set copy [open $views/pce_tile_views.sdc w]
puts $copy $text
close $copy

set ::clock_tree_built 1
read_sdc $views/pce_tile_views.sdc
source $::env(PROJECT_ROOT)/flow/scripts/corner_rc.tcl
corner_rc_estimates [list $corner]

# Extract a routed tile. A tile taken at global route is timed by its routes.
if {$source_db in {5_route 6_final}} {
    extract_spef $views/pce_tile_views.spef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]
    read_corner_spef $views/pce_tile_views.spef [list $corner]
} else {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name pce_tile_$corner $views/pce_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/pce_tile.lef
}
