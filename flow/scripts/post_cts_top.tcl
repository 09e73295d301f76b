# Top clock tree completion

set block [ord::get_db_block]

# the leaf clock net of a register
proc clock_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} { return [$iterm getNet] }
    }
    return "NULL"
}

# Hang each SRAM's clock pin on the leaf net of its read data registers
# (the group that regions_top.tcl made), the one with the fewest loads, so
# that the macro and its capture registers see the same clock edge.
foreach entry $::sram_clock_pins {
    lassign $entry name source_net
    set inst [$block findInst $name]
    set group [$block findGroup "${name}_capture"]
    set leaf "NULL"
    set fewest 1000000
    foreach register [expr {$group eq "NULL" ? {} : [$group getInsts]}] {
        set candidate [clock_net $register]
        if {$candidate eq "NULL"} continue
        set loads [llength [$candidate getITerms]]
        if {$loads < $fewest} {
            set fewest $loads
            set leaf $candidate
        }
    }
    if {$leaf eq "NULL"} {
        utl::error FLW 930 "$name: no read data register on a clock net."
    }
    [$inst findITerm A_CLK] connect $leaf

    # Drive that leaf with the tree's strongest buffer, because the macro's
    # clock pin would slow a small one by 0.4 ns and make the read late.
    foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            $driver swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
        }
    }
    puts "SRAM clocks: $name on [$leaf getName], which had [expr {$fewest - 1}] loads"
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl
