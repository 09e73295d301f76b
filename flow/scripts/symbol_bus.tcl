# Symbol bus lanes

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set metal5 [$tech findLayer Metal5]
set pitch [$metal5 getPitchY]

# find the feeder strip, the macros flush with the core's north edge
set strip_bottom [$core yMax]
set band_bottom 0
set macro_width 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} {
        set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
        set macro_width [$box dx]
    } else {
        set band_bottom [expr {max($band_bottom, [$box yMax] + $halo)}]
    }
}

# Collect the supply straps on Metal5 along the strip's macros, one pitch
# wider each side. The rails' via stacks in the gaps are short, and the router
# steps around them.
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $metal5} continue
            if {[$box yMax] < $strip_bottom || [$box yMin] > [$core yMax]} continue
            if {[$box dx] < $macro_width / 2} continue
            lappend straps [list [expr {[$box yMin] - $pitch}] [expr {[$box yMax] + $pitch}]]
        }
    }
}

# Metal5 tracks over the strip that no strap takes, south to north
set grid [$block findTrackGrid $metal5]
set strip_tracks {}
set band_tracks {}
foreach y [$grid getGridY] {
    if {$y >= $strip_bottom + $pitch && $y <= [$core yMax] - $pitch} {
        set free 1
        foreach strap $straps {
            if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} { set free 0 }
        }
        if {$free} { lappend strip_tracks $y }
    } elseif {$y >= $band_bottom && $y < $strip_bottom - $halo} {
        lappend band_tracks $y
    }
}

# Give the band its bits on the tracks nearest the strip, one bit a track,
# on Metal3 and Metal5 in turn, and spread the rest evenly over the strip's
# free tracks. Packed lanes fill every track of their gcells, which the
# router's derated capacity does not hold, and the bus then leaves its lanes.
set bits [lsort -dictionary [lmap term [get_ports sym_in*] { get_name $term }]]
set band_bits $::env(SYMBOL_BAND_BITS)
set strip_bits [expr {[llength $bits] - $band_bits}]
if {$strip_bits > [llength $strip_tracks]} {
    utl::error FLW 920 "The feeder strip has [llength $strip_tracks] free Metal5 tracks for $strip_bits symbol bus bits."
}
set lanes {}
set layer_pair {Metal3 Metal5}
set index 0
foreach y [lsort -integer [lrange [lreverse $band_tracks] 0 [expr {$band_bits - 1}]]] {
    lappend lanes [list [lindex $layer_pair [expr {$index % 2}]] $y]
    incr index
}
set step [expr {[llength $strip_tracks] / double($strip_bits)}]
for {set index 0} {$index < $strip_bits} {incr index} {
    lappend lanes [list Metal5 [lindex $strip_tracks [expr {int($index * $step)}]]]
}

# Place bit n of sym_in and sym_out on the same lane at the west and east edges.
set width [expr {[$die xMax] / double($dbu)}]
foreach bit $bits lane $lanes {
    lassign $lane layer y
    set y_um [expr {$y / double($dbu)}]
    regsub {^sym_in} $bit sym_out out_bit
    place_pin -pin_name $bit -layer $layer -location [list 0 $y_um] -pin_size {0.8 0.2} -force_to_die_boundary
    place_pin -pin_name $out_bit -layer $layer -location [list $width $y_um] -pin_size {0.8 0.2} -force_to_die_boundary
}
puts "Symbol bus: $strip_bits bits on Metal5 over the feeder strip, one on every [format %.2f $step] of its [llength $strip_tracks] free tracks, $band_bits in the north band on as many tracks"
