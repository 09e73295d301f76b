# Post-route timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_SCRIPTS)/corner_rc.tcl
set block [ord::get_db_block]

# Time against the built tree and the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
extract_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_corner_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
puts "ECO: before repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# Record each cell's master and place, to find what the repair touches.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] { dict set nets_before [$net getName] 1 }

# Repair slew, load and setup on the routed design, then hold.
remove_fillers
global_route -start_incremental

# Free the port buffers for load repair only, which sizes them for the
# extracted wire. Timing repair must leave them, because it folds them into
# logic.
set port_buffers {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend port_buffers $inst
        $inst setDoNotTouch 0
    }
}
repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
foreach inst $port_buffers { $inst setDoNotTouch 1 }
puts "ECO: [llength $port_buffers] port buffers open to load repair"

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Size up small buffers that drive the longest nets, after the repairs,
# which size them down again, because their wire estimate there fell 10 to
# 20% short of sign-off's extracted load.
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set sized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set xs {}
    set ys {}
    set driver "NULL"
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    if {$span < $::env(ECO_LONG_NET) || [$driver isDoNotTouch]} continue
    if {[[$driver getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
    $driver swapMaster $strong
    incr sized
}
puts "ECO: $sized buffers on nets over $::env(ECO_LONG_NET) um sized up"
detailed_placement
check_placement -verbose

# Take the wires off every net with a new, resized or moved cell, and off
# every new net, so that the router joins them again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]]} { dict set touched [$net getName] $net }
}
set unwired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "ECO: [dict size $touched] nets touched, $unwired wires removed"
global_route -end_incremental

# Route the changed nets and fill the rows again.
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Mend antenna faults on the rerouted nets, then route what the diodes moved.
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Check the result with fresh extraction.
extract_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_corner_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
puts "ECO: after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
