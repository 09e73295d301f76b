# Scan chain stitching

set block [ord::get_db_block]

# Collect the scan flops of each clock, by clock name.
set domain_of {}
set flops {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain_of [get_full_name $cell] $clock
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            dict lappend flops $clock [list $inst $cell]
        }
    }
}

# Give each clock its chains: chain 0 to aclk where the level has it.
set chains_of {}
set stitched {}
if {[dict exists $flops aclk]} {
    dict set chains_of aclk 0
    dict set chains_of clk [lrange {1 2 3 4 5 6 7 8} 0 [expr {$::env(SCAN_CHAINS) - 2}]]
} else {
    dict set chains_of clk [lrange {0 1 2 3 4 5 6 7} 0 [expr {$::env(SCAN_CHAINS) - 1}]]
}

# the placed centre of an instance
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A first synchronizer stage reads a tie cell or a register of another clock.
proc first_stage {inst cell clock} {
    upvar domain_of domain_of
    foreach driver [[[$inst findITerm D] getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    foreach source [get_fanin -to [$cell find_pin D] -startpoints_only -only_cells -flat] {
        set name [get_full_name $source]
        if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock} { return 1 }
    }
    return 0
}

# the net on a flop's Q, made if nothing reads Q yet
proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Split each clock's flops into vertical bands by x, then walk each band
# upward in rows of alternate direction.
set row_pitch [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
dict for {clock members} $flops {
    set chain_ids [dict get $chains_of $clock]
    set count [llength $chain_ids]
    set by_x [lsort -integer -index 1 [lmap member $members { list $member [lindex [centre [lindex $member 0]] 0] }]]
    set per_chain [expr {int(ceil([llength $by_x] / double($count)))}]
    foreach chain $chain_ids band_index [lrange {0 1 2 3 4 5 6 7} 0 [expr {$count - 1}]] {
        set band [lrange $by_x [expr {$band_index * $per_chain}] [expr {($band_index + 1) * $per_chain - 1}]]
        set keyed {}
        foreach entry $band {
            set member [lindex $entry 0]
            lassign [centre [lindex $member 0]] x y
            set row [expr {$y / $row_pitch}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $member $row $key]
        }
        set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]
        if {[llength $order] > $::env(SCAN_MAX_LENGTH)} {
            utl::error FLW 901 "Scan chain $chain would hold [llength $order] flops, over $::env(SCAN_MAX_LENGTH)."
        }

        # Move a first synchronizer stage from the end to the front, since
        # sign-off fails a chain that ends on one.
        set moves 0
        while {$moves < [llength $order] && [first_stage {*}[lindex $order end] $clock]} {
            set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
            incr moves
        }

        # connect scan_in, flop to flop, and scan_out
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach member $order {
            set inst [lindex $member 0]
            [$inst findITerm SCD] connect $previous
            set previous [q_net $inst]
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        set old [$out getNet]
        $out disconnect
        if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            set tie [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
        $out connect $previous
        puts "Scan chain $chain ($clock): [llength $order] flops"
        lappend stitched $chain
    }
}

# Put a buffer between each stitched scan port and its flop, since the port
# buffers were inserted before the chains existed. The buffer sits at the
# pin, and detailed placement legalizes it.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
proc buffer_port {term} {
    upvar port_buffer port_buffer
    set block [ord::get_db_block]
    set name [string map {[ _ ] {}} [$term getName]]
    set buffer [odb::dbInst_create $block $port_buffer "${name}_port_buffer"]
    set outer [$term getNet]
    set inner [odb::dbNet_create $block "${name}_port_net"]
    if {[$term getIoType] eq "INPUT"} {
        foreach iterm [$outer getITerms] { $iterm connect $inner }
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    } else {
        $term disconnect
        $term connect $inner
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    }
    set pin [[lindex [$term getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

foreach chain $stitched {
    buffer_port [$block findBTerm "scan_in\[$chain\]"]
    buffer_port [$block findBTerm "scan_out\[$chain\]"]
}
global_connect
puts "Scan ports: [expr {2 * [llength $stitched]}] buffered"
