# Top global placement completion

set block [ord::get_db_block]

# the other cells on a net, through its instance terminals
proc net_cells {net} {
    lmap iterm [$net getITerms] { $iterm getInst }
}

# Move each symbol bus port buffer onto its pass-through register. The
# placer leaves them at the band's ends under the pins' lanes, and the bus
# would then climb to the feeder strip through the core's margin.
set moved 0
foreach term [$block getBTerms] {
    if {![string match sym_* [$term getName]]} continue
    foreach buffer [net_cells [$term getNet]] {
        if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} continue
        set port_net [$term getNet]
        set other "NULL"
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq $port_net || [$net getSigType] ne "SIGNAL"} continue
            set other $net
        }
        if {$other eq "NULL"} continue
        foreach register [net_cells $other] {
            if {[$register getGroup] eq "NULL" || $register eq $buffer} continue
            $buffer setLocation {*}[$register getLocation]
            incr moved
            break
        }
    }
}
puts "Port buffers: $moved symbol bus buffers moved to their registers"

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
