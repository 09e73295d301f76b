# Hand-off views of one level

set level $::env(LEVEL)
set out $::env(OUT)
set work $::env(WORK)
set step $::env(STEP)
set platform $::env(PLATFORM_DIR)
set ::env(RC_CORNER) [expr {$step eq "corner" ? $::env(CORNER) : "slow"}]
source $::env(PROJECT_ROOT)/flow/scripts/corner_rc.tcl

# read the libraries of one corner
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
puts "handoff: $level $step [expr {$step eq "corner" ? $::env(CORNER) : ""}]"

# Write the netlists and the abstract
if {$step eq "physical"} {
    # Take the final parasitics, which the flow extracts as sign-off does.
    file copy -force [file rootname $::env(DB)].spef $work/$level.spef

    # Cells without an output (fill, decap, antenna diodes) stay out of the
    # logical netlist.
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$name in $physical || [$master isBlock]} continue
        set outputs [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT} ? $mterm : [continue]}
        }]
        if {![llength $outputs]} { lappend physical $name }
    }
    puts "handoff: physical-only masters [lsort $physical]"
    write_verilog -include_pwr_gnd $out/${level}_final_physical.v
    write_verilog -remove_cells $physical $out/${level}_final.v

    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    puts "handoff: wrote $work/$level.spef, the final netlists and $out/$level.lef"
    exit
}

# Read the extracted wires with the corner's capacitance spread. A corner
# session writes the copy that the hand-off holds, and a mode session reads
# the slow corner's.
set corner $::env(RC_CORNER)
corner_rc_estimates [list $corner]
if {$step eq "corner"} {
    read_spef [corner_spef_copy $work/$level.spef $corner $out ${level}_$corner.spef]
} else {
    read_spef $out/${level}_slow.spef
}
set ::clock_tree_built 1

# Write the mode's constraints as they resolve on the routed block
if {$step eq "mode"} {
    set ::SIGNOFF_MODE $::env(MODE)
    read_sdc $::env(LEVEL_SDC)
    write_sdc -digits 4 $out/${level}_$::env(MODE).sdc
    puts "handoff: wrote $out/${level}_$::env(MODE).sdc"
    exit
}

# Drop set_driving_cell, because the model would count the slow library's
# driver into every arc of the clock port, and the derates, which the
# integrating level applies to the model's arcs again.
set source [open $::env(LEVEL_SDC)]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
regsub -all -line {^set_timing_derate .*$} $text {} text
set views_sdc $work/${level}_views.sdc
set copy [open $views_sdc w]
puts $copy $text
close $copy

# Write the corner's timing model
read_sdc $views_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "handoff: wrote $out/${level}_$corner.lib"
