# Top placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set depth [expr {$::env(CAPTURE_ROWS) * $row_height}]

# Remove the macro placer's soft blockages. The floorplan has placed every
# macro, and the blockages would cover the SRAM read data rows and both ends
# of the north band.
set soft 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    odb::dbBlockage_destroy $blockage
    incr soft
}
puts "Placement regions: $soft soft blockages removed"

# Keep the placer out of the channels between tiles with soft blockages.
# Filled with logic, they carry its wires up and down the tile row and
# overflow at their mouths.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} { lappend tiles [list $inst [[$inst getBBox] xMin]] }
}
set tiles [lmap entry [lsort -integer -index 1 $tiles] { lindex $entry 0 }]
foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set channel [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    $channel setSoft
}
puts "Placement regions: [expr {[llength $tiles] - 1}] tile channels kept clear"

# snap a y coordinate down or up to a row boundary
proc row_floor {y} {
    upvar row_height row_height core core
    expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}
}
proc row_ceil {y} {
    upvar row_height row_height core core
    expr {[$core yMin] + (($y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}
}

# the registers whose D input a net reaches
proc loaded_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "D"} continue
        lappend registers [$iterm getInst]
    }
    return $registers
}

# Put each SRAM's read data registers in a band of rows along the edge that
# holds its data outputs, because the read leaves no time for wire.
set captured 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne $::env(SRAM_MASTER)} continue
    set box [$inst getBBox]
    set registers {}
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend registers {*}[loaded_registers $net]
        lappend pin_y [[$iterm getBBox] yMin]
    }
    if {![llength $registers]} continue

    # The outputs sit on the bottom edge of an R0 macro and the top edge of an MX one.
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[lindex $pin_y 0] < $middle} {
        set top [row_floor [expr {[$box yMin] - $halo}]]
        set bottom [expr {$top - $depth}]
    } else {
        set bottom [row_ceil [expr {[$box yMax] + $halo}]]
        set top [expr {$bottom + $depth}]
    }
    set name [$inst getName]
    set region [odb::dbRegion_create $block "${name}_capture"]
    odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $top
    set group [odb::dbGroup_create $region "${name}_capture"]
    foreach register $registers { $group addInst $register }
    incr captured [llength $registers]
}
puts "Placement regions: $captured SRAM read data registers at their macros' pins"

# The symbol bus reaches the north band only in the feeder strip's gaps, so
# the first pass-through stage sits in the middle gap and the second in the
# east gap, each with the band below it. The west gap is left to the feeder,
# whose estimate pins it holds.
set feeder {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getBBox] yMax] == [$core yMax]} { lappend feeder [list $inst [[$inst getBBox] xMin]] }
}
set feeder [lmap entry [lsort -integer -index 1 $feeder] { lindex $entry 0 }]
set band_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} continue
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax] + $halo)}]
}

# the registers that a port's net feeds, and the registers that feed a port
proc port_registers {pattern} {
    set registers {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$term getName]]} continue
        set net [$term getNet]
        if {[$term getIoType] eq "INPUT"} {
            lappend registers {*}[loaded_registers $net]
        } else {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend registers [$iterm getInst] }
            }
        }
    }
    return $registers
}

# Each stage reaches down only to its band lanes, with a few rows to spare,
# which leaves the band below the east gap to the AXI4-Lite slave, the bridge
# and the register bank, beside their pins.
set metal5_pitch [[[ord::get_db_tech] findLayer Metal5] getPitchY]
set stage_bottom [row_floor [expr {[[[lindex $feeder 0] getBBox] yMin] - $halo \
    - $::env(SYMBOL_BAND_BITS) * $metal5_pitch - $::env(STAGE_SPARE_ROWS) * $row_height}]]
set stage_bottom [expr {max($stage_bottom, $band_bottom)}]
foreach stage {one two} pattern {sym_in* sym_out*} gap {1 2} {
    set west [[lindex $feeder $gap] getBBox]
    set east [[lindex $feeder [expr {$gap + 1}]] getBBox]
    set region [odb::dbRegion_create $block "pass_stage_$stage"]
    odb::dbBox_create $region [expr {[$west xMax] + $halo}] $stage_bottom [expr {[$east xMin] - $halo}] [$core yMax]
    set group [odb::dbGroup_create $region "pass_stage_$stage"]
    set registers [port_registers $pattern]
    foreach register $registers { $group addInst $register }
    puts "Placement regions: [llength $registers] pass-through stage $stage registers in feeder gap $gap"
}
