# Floorplan and scan check

set level $::env(LEVEL)
set failures 0

# report one check
proc verdict {ok text} {
    upvar #0 failures failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

# read the flow's settings from the level's config.mk
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
puts "Checking $level: $::env(DEF)"

# read the layout
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# utilization: standard cells and macros over the core
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
set die_area [expr {$die_width * $die_height}]
if {$level eq "pce_tile"} {
    verdict [expr {$utilization >= 0.64}] "utilization [format %.1f [expr {100 * $utilization}]]% of the core, at least 64%"
} elseif {$die_area >= 6.99e6} {
    verdict [expr {$die_area <= 7.0e6}] "outline at the 7 mm2 limit ([format %.0f $die_area] um2), utilization [format %.1f [expr {100 * $utilization}]]%"
} else {
    verdict [expr {$utilization >= 0.62}] "utilization [format %.1f [expr {100 * $utilization}]]% of the core, at least 62%"
}
if {$level eq "pce_top"} {
    set aspect [expr {$die_width / $die_height}]
    verdict [expr {$aspect >= 1.99 && $aspect <= 2.01}] "outline [format %.2f $die_width] x [format %.2f $die_height] um, aspect [format %.3f $aspect]"
}

# routing layers
set top_layer [expr {$level eq "pce_tile" ? "Metal5" : "TopMetal1"}]
verdict [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] "routing layers up to [dict get $settings MAX_ROUTING_LAYER], limit $top_layer"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$term getName] }
        }
    }
}
verdict [expr {![llength $high_pins]}] "signal pins at or below $top_layer [lrange $high_pins 0 4]"

# the edge a port's pin sits on
proc edge_of {term} {
    set die [[ord::get_db_block] getDieArea]
    set box [[lindex [$term getBPins] 0] getBBox]
    set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    lindex [lsort -integer -stride 2 -index 1 $gaps] 0
}

# pin sides
if {$level eq "pce_tile"} {
    set sides {fwd_in_* west ret_out_* west fwd_out_* east ret_in_* east res_* south * north}
} else {
    set sides {coef_* south sym_in* west sym_out* east * north}
}
set misplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} break
    }
    if {[llength [$term getBPins]] == 0 || [edge_of $term] ne $side} { lappend misplaced $name }
}
verdict [expr {![llength $misplaced]}] "pins on their edges [lrange $misplaced 0 5]"

# keep-outs and macro placement at the top
proc inst {name} { [ord::get_db_block] findInst $name }
proc box_of {name} { [inst $name] getBBox }
if {$level eq "pce_top"} {
    set halo [expr {round([dict get $settings MACRO_HALO] * $dbu)}]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
                [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
                incr intruders
                break
            }
        }
    }
    verdict [expr {$intruders == 0}] "standard cells kept [dict get $settings MACRO_HALO] um from macros ($intruders inside)"

    # feeder strip against the north edge, pins facing south
    set feeder_ok 1
    foreach name {u_fbank0_ram0 u_fbank0_ram1 u_fbank1_ram0 u_fbank1_ram1} {
        set mem [inst $name.u_mem]
        if {[$mem getOrient] ne "R0" || [[$mem getBBox] yMax] != [$core yMax]} { set feeder_ok 0 }
    }
    verdict $feeder_ok "feeder strip on the north edge of the core with pins facing south"

    # output strips facing each other, tile k above column k
    set strips_ok 1
    for {set k 0} {$k < 4} {incr k} {
        set upper [inst u_obank0_ram$k.u_mem]
        set lower [inst u_obank1_ram$k.u_mem]
        set tile [box_of u_tile$k]
        if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} { set strips_ok 0 }
        if {[[$upper getBBox] yMin] <= [[$lower getBBox] yMax]} { set strips_ok 0 }
        if {[[$upper getBBox] xMin] < [$tile xMin] || [[$upper getBBox] xMax] > [$tile xMax]} { set strips_ok 0 }
        if {[$tile yMin] <= [[$upper getBBox] yMax]} { set strips_ok 0 }
    }
    verdict $strips_ok "output strips face each other, tile k above column k"

    # tiles in a row, west to east, with channels of at most 40 um
    set widest 0.0
    set row_ok 1
    for {set k 0} {$k < 3} {incr k} {
        set west [box_of u_tile$k]
        set east [box_of u_tile[expr {$k + 1}]]
        set channel [um [expr {[$east xMin] - [$west xMax]}]]
        set widest [expr {max($widest, $channel)}]
        if {$channel <= 0 || [$east yMin] != [$west yMin]} { set row_ok 0 }
    }
    verdict [expr {$row_ok && $widest <= 40.0}] "tiles in a row west to east, widest channel [format %.1f $widest] um"

    # north pins in the gaps of the feeder strip
    set in_strip {}
    foreach term [$block getBTerms] {
        if {[llength [$term getBPins]] == 0 || [edge_of $term] ne "north"} continue
        set box [[lindex [$term getBPins] 0] getBBox]
        foreach name {u_fbank0_ram0 u_fbank0_ram1 u_fbank1_ram0 u_fbank1_ram1} {
            set mem [box_of $name.u_mem]
            if {[$box xMax] > [$mem xMin] && [$box xMin] < [$mem xMax]} { lappend in_strip [$term getName] }
        }
    }
    verdict [expr {![llength $in_strip]}] "north pins in the gaps between feeder SRAMs [lrange $in_strip 0 4]"
}

# the flop whose SCD a net reaches, through repair buffers and inverters
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set found [next_flop [$out getNet]]
                    if {$found ne "NULL"} { return $found }
                }
            }
        }
    }
    return "NULL"
}

# the ports that a net reaches, through repair buffers
proc end_ports {net} {
    set ports [lmap term [$net getBTerms] { $term getName }]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend ports {*}[end_ports [$out getNet]] }
        }
    }
    return $ports
}

# scan chains: follow each scan_in through SCD and Q to a scan_out
set expected [dict get $settings SCAN_CHAINS]
set longest [dict get $settings SCAN_MAX_LENGTH]
set chained 0
for {set chain 0} {$chain < $expected} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set ends ""
    while {$net ne "NULL" && $length <= $longest} {
        set flop [next_flop $net]
        if {$flop eq "NULL"} {
            set ends [end_ports $net]
            break
        }
        incr length
        set net [[$flop findITerm Q] getNet]
    }
    incr chained $length
    verdict [expr {$length > 0 && $length <= $longest && "scan_out\[$chain\]" in $ends}] \
        "scan chain $chain: $length flops, from scan_in\[$chain\] to [expr {$ends eq "" ? "nowhere" : $ends}]"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
verdict [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flops on $expected chains"

if {$failures} {
    puts "check_floorplan: $level FAILED ($failures)"
    exit 1
}
puts "check_floorplan: $level passed"
