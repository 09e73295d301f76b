# Top clock tree completion

set block [ord::get_db_block]

# the leaf clock net of a register
proc clock_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} { return [$iterm getNet] }
    }
    return "NULL"
}

set tapped_nets {}

# Find the leaf net of each SRAM's read data registers (the group that
# regions_top.tcl made), the one with the fewest loads.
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
    # Take the SRAM's clock a few levels above that leaf, through a buffer
    # of its own beside the clock pin, so that the macro is clocked before
    # the registers that feed it. Its 0.29 ns hold time at the fast corner
    # then needs fewer delay cells on the write and address paths.
    set path [list $leaf]
    set source $leaf
    for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
        set driver [$source getFirstOutput]
        if {$driver eq "NULL"} break
        set input "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} break
        set source $input
        lappend path $source
    }

    # Step back down towards the leaf while the net already drives as many
    # pins as the kit's fanout limit allows, because several SRAMs can reach
    # the same tree net.
    set level [expr {[llength $path] - 1}]
    while {$level > 0 && [llength [[lindex $path $level] getITerms]] > $::env(SRAM_CLOCK_FANOUT)} {
        incr level -1
    }
    set source [lindex $path $level]
    dict set tapped_nets [$source getName] $source
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] ${name}_clock_buffer]
    set clock_net [odb::dbNet_create $block ${name}_clock]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $clock_net
    [$inst findITerm A_CLK] connect $clock_net
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set macro_box [$inst getBBox]
    set rows [expr {4 * [[$buffer getMaster] getHeight]}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[$macro_box yMin] - $rows}]
    } else {
        set y [expr {[$macro_box yMax] + $rows}]
    }
    $buffer setLocation [$pin_box xMin] $y
    $buffer setPlacementStatus PLACED
    puts "SRAM clocks: $name on [$source getName], $level levels above [$leaf getName]"
}

# Size up the tree buffer of each tapped net to the SRAM clock buffer. The
# tree sized it for its own loads, and the wires to the SRAMs' buffers can
# be several times that load, which slowed one branch by 0.8 ns.
set strong [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
regexp {(\d+)$} $::env(SRAM_CLOCK_BUFFER) -> wanted
dict for {name net} $tapped_nets {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> strength] && $strength < $wanted} {
        $driver swapMaster $strong
        puts "SRAM clocks: [$driver getName] on $name sized from $master to [$strong getName]"
    }
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl
