# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# measure standard cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size a 2:1 outline from utilization, unless it would pass the area limit;
# the outline is then the 2:1 rectangle of the limit and the top runs denser.
set margin 10.08
set core_area [expr {($cell_area + $macro_area) / $::env(TOP_UTILIZATION)}]
set core_height [expr {sqrt($core_area / 2.0)}]
set die_width [expr {2 * $core_height + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
if {$die_width * $die_height > $::env(TOP_MAX_AREA)} {
    set die_width $::env(TOP_MAX_WIDTH)
    set die_height $::env(TOP_MAX_HEIGHT)
}
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set core_left $margin
set core_bottom [expr {2 * $row_height}]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$core_bottom + floor(($die_height - 2 * $core_bottom) / $row_height) * $row_height}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(MAKE_TRACKS)
puts "Top floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, die [format %.2f $die_width] x [format %.2f $die_height] um, utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]%"

# macro sizes
set tile_master [[$block findInst u_tile0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [[$block findInst u_fbank0_ram0.u_mem] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# The tile row must fit between its corridors.
set row_width [expr {4 * $tile_width + 3 * $::env(TILE_CHANNEL) + 2 * $::env(TILE_CORRIDOR)}]
if {$row_width > $core_right - $core_left} {
    utl::error FLW 910 "The tile row needs [format %.1f $row_width] um, the core has [format %.1f [expr {$core_right - $core_left}]] um."
}

# place a macro, snapped to the site grid, and fix it
proc place_fixed {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x / 0.48) * round(0.48 * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Place the tile row west to east, centred, with its channels and corridors.
set row_left [expr {$core_left + ($core_right - $core_left - $row_width) / 2.0 + $::env(TILE_CORRIDOR)}]
set lower_strip_bottom $core_bottom
set upper_strip_bottom [expr {$lower_strip_bottom + $sram_height + $::env(WRITER_CHANNEL)}]
set tile_bottom [expr {$upper_strip_bottom + $sram_height + $::env(TILE_CHANNEL)}]
set tile_left {}
for {set k 0} {$k < 4} {incr k} {
    set x [expr {$row_left + $k * ($tile_width + $::env(TILE_CHANNEL))}]
    lappend tile_left $x
    place_fixed u_tile$k $x $tile_bottom R0
}
if {$tile_bottom + $tile_height > $core_top - $sram_height - 2 * $::env(TILE_CHANNEL)} {
    utl::error FLW 911 "The tile row leaves no north band below the feeder strip."
}

# Put output RAM column k under tile k: the upper strip with its pins facing
# south and the lower strip facing north, across the writer channel.
for {set k 0} {$k < 4} {incr k} {
    set x [expr {[lindex $tile_left $k] + ($tile_width - $sram_width) / 2.0}]
    place_fixed u_obank0_ram$k.u_mem $x $upper_strip_bottom R0
    place_fixed u_obank1_ram$k.u_mem $x $lower_strip_bottom MX
}

# Put the feeder strip flush with the north edge of the core, pins facing
# south, with its three gaps for the north pins.
set feeder_gap [expr {($core_right - $core_left - 4 * $sram_width) / 3.0}]
set feeder_bottom [expr {$core_top - $sram_height}]
set feeder_left {}
foreach name {u_fbank0_ram0 u_fbank0_ram1 u_fbank1_ram0 u_fbank1_ram1} index {0 1 2 3} {
    set x [expr {$core_left + $index * ($sram_width + $feeder_gap)}]
    lappend feeder_left $x
    place_fixed $name.u_mem $x $feeder_bottom R0
}

# Keep standard cells a halo away from every macro.
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
        [expr {[$box xMax] + round($halo * $dbu)}] [expr {[$box yMax] + round($halo * $dbu)}]
}

# place a list of pins along one edge between two positions, evenly spread
proc place_span_pins {edge layer from to names} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [microns [$die xMax]]
    set height [microns [$die yMax]]
    set pitch [expr {($to - $from) / double([llength $names] + 1)}]
    set size [expr {$edge in {west east} ? {0.8 0.2} : {0.2 0.8}}]
    set position [expr {$from + $pitch}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# bus bits of a port, lowest first
proc port_bits {pattern} {
    lsort -dictionary [lmap term [get_ports $pattern] { get_name $term }]
}

# North pins in the feeder strip's gaps: the estimate stream west, clocks,
# resets and scan in the middle, the AXI4-Lite slave east.
proc gap {index} {
    upvar feeder_left feeder_left sram_width sram_width feeder_gap feeder_gap
    set from [expr {[lindex $feeder_left $index] + $sram_width + 5}]
    list $from [expr {$from + $feeder_gap - 10}]
}
place_span_pins north Metal4 {*}[gap 0] [port_bits est_*]
place_span_pins north Metal4 {*}[gap 1] [concat [port_bits scan_in*] [port_bits {scan_en test_mode}] \
    [port_bits {clk rst_n aclk aresetn}] [port_bits scan_out*]]
place_span_pins north Metal4 {*}[gap 2] [concat [port_bits s_axi_*] [port_bits irq]]

# Coefficient pins in the middle gap of the lower output strip.
set middle_from [expr {[lindex $tile_left 1] + ($tile_width + $sram_width) / 2.0 + 5}]
set middle_to [expr {[lindex $tile_left 2] + ($tile_width - $sram_width) / 2.0 - 5}]
place_span_pins south Metal4 $middle_from $middle_to [port_bits coef_*]
