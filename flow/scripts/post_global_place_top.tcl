# Top global placement completion

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# the other cells on a net, through its instance terminals
proc net_cells {net} {
    lmap iterm [$net getITerms] { $iterm getInst }
}

# the instance terminals of a net, antenna diodes left out
proc logic_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { lappend pins $iterm }
    }
    return $pins
}

# the net on the other signal terminal of a buffer
proc buffer_far_net {buffer net} {
    foreach iterm [$buffer getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || $other eq $net || [$other getSigType] ne "SIGNAL"} continue
        return $other
    }
    return "NULL"
}

# the port buffer and the stage register of one symbol bus port
proc bus_cells {term group} {
    set port_net [$term getNet]
    foreach buffer [net_cells $port_net] {
        if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} continue
        set inner [buffer_far_net $buffer $port_net]
        if {$inner eq "NULL"} continue
        foreach register [net_cells $inner] {
            set register_group [$register getGroup]
            if {$register_group ne "NULL" && [$register_group getName] eq $group} {
                return [list $buffer $register]
            }
        }
    }
    return {}
}

# Put bit n of each pass-through stage, port buffer and register, on the row
# of its lane inside the stage's gap. Left to the placer, the stages lie low
# in the band, and the bus leaves its Metal5 lanes over the feeder strip to
# reach them, which overflowed the band below the SRAMs.
set lane_of {}
foreach term [$block getBTerms] {
    if {![string match sym_in* [$term getName]]} continue
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    dict set lane_of [string range [$term getName] 6 end] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set bus_nets {}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
foreach stage {one two} port {sym_in sym_out} {
    set region [$block findRegion pass_stage_$stage]
    set area [lindex [$region getBoundaries] 0]
    set first_row [expr {([$area yMin] - [$core yMin] + $row_height - 1) / $row_height}]
    set last_row [expr {([$area yMax] - [$core yMin]) / $row_height - 1}]
    set fill {}
    for {set row $first_row} {$row <= $last_row} {incr row} { dict set fill $row [$area xMin] }

    set placed 0
    foreach {index lane} [lsort -dictionary -stride 2 -index 0 $lane_of] {
        set term [$block findBTerm "$port$index"]
        set cells [bus_cells $term pass_stage_$stage]
        if {![llength $cells]} continue
        lassign $cells buffer register

        # Put an antenna diode at the far end of the bit's long net, because
        # antenna repair leaves the nets that are kept free of repeaters.
        set long_net [expr {$stage eq "one" ? [$term getNet] : [[$register findITerm D] getNet]}]
        set diode [odb::dbInst_create $block $diode_master "${port}_diode_[string map {[ {} ] {}} $index]"]
        [$diode findITerm A] connect $long_net
        $diode setPlacementStatus PLACED
        [$register getGroup] addInst $diode

        # Keep the signal flowing east: diode, buffer and register at stage
        # one, diode, register and buffer at stage two.
        set order [expr {$stage eq "one" ? [list $diode $buffer $register] : [list $diode $register $buffer]}]
        set width 0
        foreach inst $order { incr width [expr {[[$inst getMaster] getWidth] + $site_width}] }

        # Take the lane's row, or the nearest one with room.
        set target [expr {max($first_row, min($last_row, ($lane - [$core yMin]) / $row_height))}]
        set row ""
        for {set step 0} {$step <= $last_row - $first_row} {incr step} {
            foreach candidate [list [expr {$target - $step}] [expr {$target + $step}]] {
                if {![dict exists $fill $candidate]} continue
                if {[dict get $fill $candidate] + $width <= [$area xMax]} { set row $candidate; break }
            }
            if {$row ne ""} break
        }
        if {$row eq ""} {
            utl::error FLW 930 "Pass-through stage $stage has no room left in its gap for $port$index."
        }
        # The buffer joins the stage's group, or legalization would push it
        # out of the fenced gap.
        if {[$buffer getGroup] eq "NULL"} { [$register getGroup] addInst $buffer }
        set x [dict get $fill $row]
        set y [expr {[$core yMin] + $row * $row_height}]
        foreach inst $order {
            $inst setLocation $x $y
            incr x [expr {[[$inst getMaster] getWidth] + $site_width}]
        }
        dict set fill $row $x
        incr placed

        # the long nets of this bit: the port's, and stage one's output
        lappend bus_nets [$term getNet]
        if {$stage eq "one"} { lappend bus_nets [[$register findITerm Q] getNet] }
    }
    puts "Symbol bus: $placed bits of pass-through stage $stage on their lanes' rows"
}

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Keep repeaters off the long bus nets, because the only place for one
# between the gaps is the band below an SRAM, away from the bit's lane. The
# drivers can still be sized up. This follows the stitching, which joins the
# chain to stage one's outputs.
foreach net $bus_nets { $net setDoNotTouch 1 }

# Drive the east edge from stage two with a strong buffer, because the
# repair leaves the drivers of the kept nets at the smallest size, and a
# buf_1 over the millimetre to the sym_out pins broke the load limit.
set bus_driver [[ord::get_db] findMaster sg13g2_buf_4]
foreach term [$block getBTerms] {
    if {![string match sym_out* [$term getName]]} continue
    foreach iterm [[$term getNet] getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] swapMaster $bus_driver }
    }
}

# Put a buffer back on every input port whose buffer the timing-driven
# placement's repair replaced with logic (est_valid lost its buffer so).
set restored 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT"} continue
    if {[$term getName] in {clk aclk}} continue
    set loads [logic_pins $net]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set name [string map {[ _ ] {}} [$term getName]]
    insert_buffer -net [get_name [get_nets -of_objects [get_ports [$term getName]]]] -buffer_cell sg13g2_buf_2 \
        -buffer_name ${name}_port_buffer -net_name ${name}_port
    incr restored
}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getIoType] ne "OUTPUT"} continue
    set cells [logic_pins $net]
    if {[llength $cells] != 1 || ![string match sg13g2_buf* [[[[lindex $cells 0] getInst] getMaster] getName]]} {
        utl::error FLW 931 "Output port [$term getName] is not driven by a buffer alone."
    }
}
puts "Port buffers: $restored input buffers put back"

# Keep every port buffer, because timing repair folded the coef_ready buffer
# into the logic behind it, and downsized the stage two drivers again.
set kept 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "Port buffers: $kept kept from repair"
puts "Symbol bus: [llength $bus_nets] nets kept free of repeaters"

# Put an antenna diode beside every tile input pin, because the tile's
# abstract has no antenna figures and nets across its edge can break the
# rule. The diode starts just outside the pin's edge of the tile, and
# detailed placement moves it into the channel's rows.
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set diodes 0
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne $::env(TILE_MASTER)} continue
    set outline [$tile getBBox]
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        set pin [$iterm getBBox]
        set y [expr {max([$core yMin], min([$core yMax] - [$diode_master getHeight], [$pin yMin]))}]
        if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
            set x [expr {[$outline xMin] - $halo - [$diode_master getWidth]}]
        } else {
            set x [expr {[$outline xMax] + $halo}]
        }
        set diode [odb::dbInst_create $block $diode_master "[$tile getName]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]_diode"]
        [$diode findITerm A] connect $net
        $diode setLocation [expr {max([$core xMin], $x)}] $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
global_connect
puts "Antenna diodes: $diodes beside the tile input pins"
