# Static IR drop and grid currents

set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set supply $::env(SUPPLY_VOLTAGE)
set source_layer $::env(SOURCE_LAYER)

# typical corner and the level's last layout
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

# wire loads from the level's own parasitics, else extracted here
if {[info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# Give each input port and net the transitions and duty that the workload
# run's file holds for it, or else give every net the same activity. A net
# that the file leaves out gets its activity from the logic that drives it.
if {$::env(ACTIVITY) eq "workload"} {
    set file [open $::env(ACTIVITY_FILE)]
    gets $file header
    if {$header ne "name,density,duty"} {
        error "ir_em: $::env(ACTIVITY_FILE) has no activity header"
    }
    set ports 0
    set nets 0
    set missing 0
    while {[gets $file line] >= 0} {
        lassign [split $line ,] name density duty
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
            set_power_activity -input_ports [get_ports $name] -density $density -duty $duty
            incr ports
            continue
        }
        set net [$block findNet $name]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} {
            incr missing
            continue
        }
        set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set_power_activity -pins $pin -density $density -duty $duty
        incr nets
    }
    close $file
    puts "ir_em: power at the workload's activity, $ports input ports and $nets nets annotated, $missing bits not in the netlist"

    # Stop on a file of another netlist, whose nets would fall back to
    # activities guessed from their drivers.
    if {$missing > 0.01 * ($ports + $nets + $missing)} {
        error "ir_em: $missing of [expr {$ports + $nets + $missing}] bits of $::env(ACTIVITY_FILE) are not in the netlist"
    }
} else {
    puts "ir_em: power at activity $::env(ACTIVITY)"
    set_power_activity -global -activity $::env(ACTIVITY)
}
report_activity_annotation > $out/activity.rpt
report_power -digits 4 > $out/power.rpt
report_power -format json -digits 4 > $out/power.json

set dbu [$block getDbUnitsPerMicron]
set blocks [open $out/blocks.csv w]
puts $blocks "instance,master,power_w"

# Charge every hardened block with the power of its own run, because its
# timing view has no power and the grid would see no current there.
if {[info exists ::env(BLOCK_MASTER)]} {
    set json [open $::env(BLOCK_POWER)]
    set text [read $json]
    close $json
    if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $text -> block_power]} {
        error "ir_em: no total in $::env(BLOCK_POWER)"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(BLOCK_MASTER)} {
            set_pdnsim_inst_power -inst [$inst getName] -power $block_power
            puts $blocks "[$inst getName],$::env(BLOCK_MASTER),$block_power"
        }
    }
}
close $blocks

proc microns {value} {
    return [format %.4f [expr {double($value) / $::dbu}]]
}

# Write the net's straps, vias and block pins, so that each grid piece of
# the current file can be given its width or number of cuts.
proc write_grid {net file} {
    set grid [open $file w]
    puts $grid "kind,layer,xmin,ymin,xmax,ymax,cuts"
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set rect "[microns [$box xMin]],[microns [$box yMin]],[microns [$box xMax]],[microns [$box yMax]]"
            if {![$box isVia]} {
                puts $grid "wire,[[$box getTechLayer] getName],$rect,0"
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set cuts 0
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                    set cut_layer [$layer getName]
                    incr cuts
                }
            }
            puts $grid "via,$cut_layer,$rect,$cuts"
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set bbox [$inst getBBox]
        set width [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                set x0 [$shape xMin]
                set x1 [$shape xMax]
                set y0 [$shape yMin]
                set y1 [$shape yMax]
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                if {$orient ni {R0 MX MY R180}} {
                    error "ir_em: orientation $orient of [$inst getName] not handled"
                }
                set x0 [expr {$x0 + [$bbox xMin]}]
                set x1 [expr {$x1 + [$bbox xMin]}]
                set y0 [expr {$y0 + [$bbox yMin]}]
                set y1 [expr {$y1 + [$bbox yMin]}]
                puts $grid "pin,[$layer getName],[microns $x0],[microns $y0],[microns $x1],[microns $y1],0"
            }
        }
    }
    close $grid
}

# Put a source on every via that lands on the net's supply pins on the
# source layer, which holds those pins at the supply all along.
proc write_sources {net layer volts file} {
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set sources [open $file w]
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getTopLayer] getName] ne $layer} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach pin $pins {
                lassign $pin x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set size [expr {min([$box getDX], [$box getDY])}]
                    puts $sources "[microns $x], [microns $y], [microns $size], $volts"
                    incr count
                    break
                }
            }
        }
    }
    close $sources
    puts "ir_em: [$net getName] $count sources on $layer"
    if {$count == 0} {
        error "ir_em: no source on $layer for [$net getName]"
    }
}

# drop and grid currents of each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    set volts [expr {$rail eq "VDD" ? $supply : 0.0}]
    write_sources $net $source_layer $volts $out/sources_$rail.loc
    write_grid $net $out/grid_$rail.csv
    analyze_power_grid -net $rail -vsrc $out/sources_$rail.loc -enable_em -em_outfile $out/em_$rail.csv \
        -voltage_file $out/voltage_$rail.csv -error_file $out/connect_$rail.rpt
}
puts "ir_em: done"
