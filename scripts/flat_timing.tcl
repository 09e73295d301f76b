# Flat and level timing

set platform $::env(PLATFORM_DIR)
set session $::env(FLAT_SESSION)

# Write the top's netlist and parasitics from its routed database. The top has
# no final step yet, so the driver runs this once where no final SPEF exists.
if {$session eq "extract"} {
    read_db $::env(TOP_DB)
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(TOP_SPEF)
    write_verilog $::env(TOP_NETLIST)
    puts "flat_timing: wrote $::env(TOP_NETLIST) and $::env(TOP_SPEF)"
    exit
}

# read the libraries of one corner
set corner $::env(CORNER)

# Each SPEF is read with the corner's capacitance spread, as sign-off reads
# it, from a copy in the session's folder.
set ::env(RC_CORNER) $corner
source $::env(PROJECT_ROOT)/flow/scripts/corner_rc.tcl
set ::spef_copies 0
proc corner_spef {path} {
    incr ::spef_copies
    return [corner_spef_copy $path $::corner [pwd] parasitics_${::corner}_$::spef_copies.spef]
}
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set stdcell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corner]
set sram_lib [dict get {slow slow_1p08V_125C.lib fast fast_1p32V_m55C.lib} $corner]
read_liberty $platform/lib/$stdcell_lib
read_liberty $platform/lib/${sram}_$sram_lib

# Read the LEFs too, so that the SRAMs (and the tile in the top alone) are
# macros, which the port budgets leave out of the mean clock arrival.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

# read the netlists and parasitics
switch $session {
    flat {
        read_verilog $::env(TILE_NETLIST)
        read_verilog $::env(TOP_NETLIST)
        link_design -hier pce_top
        read_spef [corner_spef $::env(TOP_SPEF)]
        foreach instance $::env(TILE_INSTANCES) {
            set spef $::env(TILE_SPEF)
            if {[info exists ::env(TILE_SPEF_$instance)]} { set spef $::env(TILE_SPEF_$instance) }
            puts "flat_timing: $instance parasitics from $spef"
            read_spef -path $instance [corner_spef $spef]
        }
        set sdc $::env(TOP_SDC)
    }
    top {
        read_liberty $::env(TILE_VIEWS)/pce_tile_$corner.lib
        read_lef $::env(TILE_VIEWS)/pce_tile.lef
        read_verilog $::env(TOP_NETLIST)
        link_design pce_top
        read_spef [corner_spef $::env(TOP_SPEF)]
        set sdc $::env(TOP_SDC)
    }
    tile {
        read_verilog $::env(TILE_NETLIST)
        link_design pce_tile
        read_spef [corner_spef $::env(TILE_SPEF)]
        set sdc $::env(TILE_SDC)
    }
    default {
        error "flat_timing: unknown session $session"
    }
}

# apply the constraints of the mode and the built tree
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    puts "flat_timing: extra constraints $::env(EXTRA_SDC)"
    read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# report annotation and constraint gaps
puts "flat_timing: section annotation"
report_parasitic_annotation -report_unannotated
puts "flat_timing: section unconstrained"
check_setup -verbose -unconstrained_endpoints

# report worst setup and hold
puts "flat_timing: session $session corner $corner mode $::SIGNOFF_MODE"
puts "flat_timing: section worst"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "flat_timing: section setup"
report_checks -path_delay max -group_path_count 1 -sort_by_slack -digits 3
puts "flat_timing: section hold"
report_checks -path_delay min -group_path_count 1 -sort_by_slack -digits 3

# report paths through the tile ports
if {$session in {flat top}} {
    set ports [get_pins -of_objects [get_cells $::env(TILE_INSTANCES)]]
    puts "flat_timing: section ports setup"
    report_checks -path_delay max -through $ports -group_path_count 1 -sort_by_slack -digits 3
    puts "flat_timing: section ports hold"
    report_checks -path_delay min -through $ports -group_path_count 1 -sort_by_slack -digits 3
}

# Time register to register paths inside each tile copy on their own. One
# report over all copies would also count the paths from one copy into the next.
proc registers_under {prefix kind} {
    set found {}
    foreach pin [all_registers $kind] {
        if {[string match $prefix* [get_full_name $pin]]} { lappend found $pin }
    }
    return $found
}
set copies [expr {$session eq "flat" ? $::env(TILE_INSTANCES) : [list ""]}]
if {$session in {flat tile}} {
    foreach copy $copies {
        set prefix [expr {$copy eq "" ? "" : "$copy/"}]
        set clocks [registers_under $prefix -clock_pins]
        set data [registers_under $prefix -data_pins]
        puts "flat_timing: section inside setup $copy"
        report_checks -path_delay max -from $clocks -to $data -group_path_count 1 -digits 3
        puts "flat_timing: section inside hold $copy"
        report_checks -path_delay min -from $clocks -to $data -group_path_count 1 -digits 3
    }
}
puts "flat_timing: section end"
