# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(FLOW_SCRIPTS)/corner_rc.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Record each cell's master and place, and the nets, to find what the ECO touches.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] { dict set nets_before [$net getName] 1 }
set report [open $::env(ECO_REPORT) w]

remove_fillers
global_route -start_incremental

# Edits of the patch, as procedures that its lines call
set ::eco_new_insts {}
set ::eco_old_nets {}
set ::eco_endpoints {}
set ::eco_ties 0
set ::scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

proc eco_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 940 "ECO: no cell $name." }
    return $master
}

# Names in the database keep the brackets of a flattened name escaped, as
# the released registers' do, so that the DEF, SPEF and netlist agree.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_register {name master} {
    if {[$::block findInst $name] ne "NULL"} { utl::error FLW 941 "ECO: register $name already exists." }
    set inst [odb::dbInst_create $::block [eco_master [dict get $::scan_twin $master]] [escaped $name]]
    set q_name [escaped [regsub {\$.*$} $name ""]]
    if {[$::block findNet $q_name] ne "NULL"} { set q_name "${q_name}_eco" }
    [$inst findITerm Q] connect [odb::dbNet_create $::block $q_name]
    lappend ::eco_new_insts $inst
}

proc eco_gate {name master pin net_name} {
    set inst [odb::dbInst_create $::block [eco_master $master] $name]
    [$inst findITerm $pin] connect [odb::dbNet_create $::block $net_name]
    lappend ::eco_new_insts $inst
}

proc eco_net {kind args} {
    switch $kind {
        net {
            set net [$::block findNet [lindex $args 0]]
            if {$net eq "NULL"} { utl::error FLW 942 "ECO: no net [lindex $args 0] in the database." }
            return $net
        }
        new { return [$::block findNet [lindex $args 0]] }
        newq { return [[[$::block findInst [lindex $args 0]] findITerm [lindex $args 1]] getNet] }
        const {
            set cell [expr {[lindex $args 0] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin [expr {[lindex $args 0] ? "L_HI" : "L_LO"}]
            set tie [odb::dbInst_create $::block [eco_master $cell] "eco1_tie$::eco_ties"]
            set net [odb::dbNet_create $::block "eco1_tie_net$::eco_ties"]
            [$tie findITerm $pin] connect $net
            lappend ::eco_new_insts $tie
            incr ::eco_ties
            return $net
        }
    }
}

proc eco_connect {inst_name pin kind args} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { utl::error FLW 943 "ECO: no instance $inst_name." }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::eco_old_nets [$old getName]
        $iterm disconnect
    }
    if {[string match *df* [[$inst getMaster] getName]]} { dict set ::eco_endpoints $inst_name/$pin 1 }
    set net [eco_net $kind {*}$args]
    $iterm connect $net
    if {$kind eq "net"} { dict lappend ::eco_reused [$net getName] "$inst_name $pin" }
}

# Place a new register with the released bits of its own register, where
# it has some.
proc eco_anchor {name args} {
    dict set ::eco_anchors [escaped $name] $args
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { incr count } }
    return $count
}

# Keep a new register's clock and reset candidates: the released registers
# on the same net in the patched netlist.
proc eco_sibling {name pin args} {
    dict set ::eco_siblings [escaped $name] $pin $args
}

set ::eco_siblings {}
set ::eco_anchors {}
set ::eco_reused {}
source $::env(ECO_PATCH)

# Remove the gates that no longer drive anything, and antenna diodes left
# alone on their nets, walking back from the nets that the patch let go.
proc is_load {iterm} {
    return [expr {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]}]
}
set removed {}
set queue $::eco_old_nets
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[is_load $iterm]} { incr loads }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads} continue
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isBlock] || [string match *df* [$master getName]] || [string match *lgcp* [$master getName]]} continue
        set outputs_used 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set outputs_used 1 }
        }
        if {$outputs_used} continue
        foreach iterm [$driver getITerms] {
            set input_net [$iterm getNet]
            if {[$iterm isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"} {
                lappend queue [$input_net getName]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    foreach iterm [$net getITerms] {
        lappend removed [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] cells removed: $removed"
puts $report "removed [llength $removed] $removed"

# Place each new cell at the middle of the cells that it connects to, over
# a few passes, so that new cells that feed each other draw together. The
# new registers' clock, reset and scan nets are left out until they are
# chosen below.
set new_names {}
foreach inst $::eco_new_insts { lappend new_names [$inst getName] }
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {name anchors} $::eco_anchors {
    set xs {}
    set ys {}
    foreach anchor $anchors {
        lassign [centre [$block findInst $anchor]] x y
        lappend xs $x
        lappend ys $y
    }
    set inst [$block findInst $name]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
}
foreach pass {1 2 3 4 5 6} {
    foreach inst $::eco_new_insts {
        if {[dict exists $::eco_anchors [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [sink_count $net] > 20} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || ![$cell isPlaced]} continue
                lassign [centre $cell] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach inst $::eco_new_insts {
    if {![$inst isPlaced]} { utl::error FLW 945 "ECO: [$inst getName] has no placed neighbour." }
}

# Drive the new loads of every released net through a buffer of their own
# beside the net's driver, so that the released paths on the net see one
# small load more and keep their timing.
set isolated 0
dict for {name loads} $::eco_reused {
    set net [$block findNet $name]
    set driver "NULL"
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "NULL"} { utl::error FLW 946 "ECO: reused net $name has no driver." }
    set buffer [odb::dbInst_create $block [eco_master $::env(ECO_ISOLATION_BUFFER)] "eco1_iso$isolated"]
    set branch [odb::dbNet_create $block "eco1_iso_net$isolated"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $loads {
        lassign $load inst_name pin
        set iterm [[$block findInst $inst_name] findITerm $pin]
        $iterm disconnect
        $iterm connect $branch
    }
    lassign [centre $driver] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::eco_new_insts $buffer
    lappend new_names [$buffer getName]
    incr isolated
}
puts "ECO: $isolated released nets give their new loads a buffer"

# Hang each new register's clock and reset on the net of the nearest
# released register that shares them, where the clock leaf has room under
# the fanout limit of 8, and stitch it into the chain just ahead of the
# register whose clock leaf it joins, on that register's scan enable.
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
dict for {name pins} $::eco_siblings {
    set inst [$block findInst $name]
    foreach pin {CLK RESET_B} {
        set best ""
        foreach sibling [dict get $pins $pin] {
            set other [$block findInst $sibling]
            if {$other eq "NULL"} continue
            set net [[$other findITerm $pin] getNet]
            if {$net eq "NULL" || ($pin eq "CLK" && [sink_count $net] >= 8)} continue
            set span [distance $inst $other]
            if {$best eq "" || $span < [lindex $best 0]} { set best [list $span $net $other] }
        }
        if {$best eq ""} { utl::error FLW 944 "ECO: no released register for $name/$pin." }
        lassign $best span net other
        [$inst findITerm $pin] connect $net
        puts "ECO: $name $pin on [$net getName] ([sink_count $net] sinks now), beside [$other getName], [expr {$span / double($units)}] um"
        if {$pin eq "CLK"} { set neighbour $other }
    }
    set scan_in [$neighbour findITerm SCD]
    set chain_net [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SCD] connect $chain_net
    $scan_in connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
    puts "ECO: $name stitched ahead of [$neighbour getName] on [$chain_net getName]"
}

# Legalize the new cells alone: every released cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_names [$inst getName]] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Keep the new cells off the lower-layer wires of clock nets, which the
# route below would otherwise have to take off and lay anew, so that the
# tree's arrivals stay as released.
set xs {}
set ys {}
foreach inst $::eco_new_insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
}
set reach [expr {100 * $units}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
set keep_out {}
set shape [odb::dbShape]
set pad [expr {round(0.5 * $units)}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    lassign $area x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getBottomLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] > 2} continue
        lappend keep_out [odb::dbBlockage_create $block [expr {[$shape xMin] - $pad}] [$shape yMin] \
            [expr {[$shape xMax] + $pad}] [$shape yMax]]
    }
}
puts "ECO: [llength $keep_out] clock wire shapes kept clear of new cells"
detailed_placement
foreach blockage $keep_out { odb::dbBlockage_destroy $blockage }
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $::eco_new_insts {
    lassign [$inst getLocation] x y
    puts "ECO: [$inst getName] [[$inst getMaster] getName] at [expr {$x / double($units)}] [expr {$y / double($units)}]"
}
global_connect
check_placement -verbose

# Take the wires off every net that a new, moved or removed cell touched,
# and off every new net, so that the router joins them again.
proc touched_nets {} {
    global block before nets_before
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $nets_before [$net getName]]} { dict set touched [$net getName] $net }
    }
    return $touched
}
set touched [touched_nets]
foreach name $::eco_old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
# Free the pins of the new cells: a wire of another net on the lower
# layers over a new cell, where the rows had room before, is taken off and
# routed again with the touched nets.
set reach [expr {round(0.5 * $units)}]
set cell_boxes {}
foreach inst $::eco_new_insts {
    set box [$inst getBBox]
    lappend cell_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
proc overlaps_any {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} { return 1 }
    }
    return 0
}
set shape [odb::dbShape]
set freed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    if {![overlaps_any [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cell_boxes]} continue
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getBottomLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] > 2 && ![$shape isVia]} continue
        if {[$shape isVia] && [$layer getRoutingLevel] > 2} continue
        if {[overlaps_any [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $cell_boxes]} {
            dict set touched [$net getName] $net
            incr freed
            break
        }
    }
}
puts "ECO: $freed nets over the new cells taken off"

set unwired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "ECO: [dict size $touched] nets touched, $unwired wires removed: [dict keys $touched]"
puts $report "touched [dict size $touched] [dict keys $touched]"
global_route -end_incremental

# Hold every other wire near the touched nets. The router moves neighbours
# to make way, whatever their wire type, but it routes no special net and
# treats special wires as obstacles. Each held net is made special for the
# route, with a copy of its wire as special wires, and is given back after.
set margin [expr {$::env(ECO_HOLD_MARGIN) * $units}]
set areas {}
dict for {name net} $touched {
    set box [$net getTermBBox]
    lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set held {}
set shape [odb::dbShape]
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    set near 0
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { set near 1; break }
    }
    if {!$near} continue
    # A copy is no wider than its wire, so the router would keep only the
    # default spacing from it. The copies of nets with a non-default rule
    # (the clock tree's double spacing) are widened by one spacing on each
    # side, so that new wires keep the rule's distance and add no coupling.
    set widen [expr {[$net getNonDefaultRule] ne "NULL"}]
    set copy [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set via_box [$via getBBox]
            odb::dbSBox_create $copy $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
        } else {
            set layer [$shape getTechLayer]
            set grow [expr {$widen ? [$layer getSpacing] : 0}]
            odb::dbSBox_create $copy $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
                [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
        }
        incr shapes
    }
    $net setSpecial
    lappend held $net
}
puts "ECO: [llength $held] nets near the touched ones held, $shapes shapes"

# The router's last check reads each copy against its own net's wire and
# counts cut shorts there. Those are not in the layout: the check after the
# copies are gone is the one that counts.
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc_held.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Give the held nets back their own wires.
foreach net $held {
    foreach copy [$net getSWires] { odb::dbSWire_destroy $copy }
    $net clearSpecial
}

# Cure antennas left on the rerouted nets, if any, in a plain route, which
# may move neighbours again.
if {[check_antennas]} {
    puts "ECO: antenna violations left after the held route, cured in a plain route"
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_0_eco_drc_check.rpt

# Time the result on fresh extraction: new paths first, then the whole.
extract_spef $::env(RESULTS_DIR)/6_0_eco_after.spef
read_corner_spef $::env(RESULTS_DIR)/6_0_eco_after.spef
puts "ECO: after the patch"
foreach pin [dict keys $::eco_endpoints] {
    report_checks -to [get_pins [string map {[ \\[ ] \\]} $pin]] -path_delay min_max -format end -digits 3
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count what the ECO changed against the released database.
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
    set name [$inst getName]
    if {![dict exists $before $name]} { incr added; continue }
    lassign [dict get $before $name] old_master x y orient
    if {$old_master ne $master} { incr resized }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
puts "ECO: cells added $added, moved $moved, resized $resized, removed [llength $removed], nets rewired [dict size $touched]"
puts $report "counts added $added moved $moved resized $resized removed [llength $removed] rewired [dict size $touched]"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
