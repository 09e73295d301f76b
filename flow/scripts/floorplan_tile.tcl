# Tile floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# measure the synthesized cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Keep two rows and sixteen sites outside the core, which leaves the pins
# and the edge straps clear of the rows.
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]

# Take the height from the top's vertical budget, in whole rows, and the
# width from utilization, in whole sites. A width past the tile row's share
# is held at that share, and the tile then runs denser.
set core_area [expr {$cell_area / $::env(TILE_UTILIZATION)}]
set rows [expr {int(floor(($::env(TILE_HEIGHT) - 2 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set widest [expr {int(floor(($::env(TILE_MAX_WIDTH) - 2 * $margin_x) / $site_width))}]
if {$sites > $widest} {
    utl::warn FLW 913 "The tile needs $sites sites a row at $::env(TILE_UTILIZATION) utilization, the row allows $widest."
    set sites $widest
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set utilization [expr {100 * $cell_area / ($core_width * $core_height)}]
puts "Tile floorplan: cell area [format %.0f $cell_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um, aspect [format %.3f [expr {$core_height / $core_width}]], utilization [format %.1f $utilization]%"

# The tile must cover its output RAM column.
if {$die_width < $::env(TILE_MIN_WIDTH)} {
    utl::error FLW 912 "The tile is [format %.2f $die_width] um wide, narrower than its output RAM ($::env(TILE_MIN_WIDTH) um)."
}

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)

# place a list of pins along one edge, centred, in list order
proc place_edge_pins {edge layer pitch names} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set along [expr {$edge in {west east} ? $height : $width}]
    set start [expr {($along - ([llength $names] - 1) * $pitch) / 2.0}]
    set size [expr {$edge in {west east} ? {0.8 0.2} : {0.2 0.8}}]
    set position $start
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
    set names [lmap term [get_ports $pattern] { get_name $term }]
    lsort -dictionary $names
}

# Give the west and east links the same order from south to north, so that
# fwd_out of one tile faces fwd_in of the next across the channel.
set link_pitch 1.68
place_edge_pins west Metal3 $link_pitch [concat \
    [port_bits fwd_in_valid] [port_bits fwd_in_data*] [port_bits fwd_in_tag*] \
    [port_bits ret_out_valid] [port_bits ret_out_data*] [port_bits ret_out_tag*]]
place_edge_pins east Metal3 $link_pitch [concat \
    [port_bits fwd_out_valid] [port_bits fwd_out_data*] [port_bits fwd_out_tag*] \
    [port_bits ret_in_valid] [port_bits ret_in_data*] [port_bits ret_in_tag*]]

# result port to the output RAM below
place_edge_pins south Metal4 1.68 [concat [port_bits res_valid] [port_bits res_data*] [port_bits res_tag*]]

# clock, reset, settings and scan from the north band, clock in the middle
place_edge_pins north Metal4 3.36 [concat \
    [port_bits scan_in*] [port_bits scan_en] [port_bits test_mode] [port_bits cfg_tile*] [port_bits cfg_mode] \
    [port_bits clk] [port_bits rst_n] [port_bits sts_busy] [port_bits scan_out*]]
