# SRAM clock pins off the tree

# Take every SRAM's clock pin off its net before the tree is built, because
# the tree builder would give the SRAMs a tree of their own, apart from the
# registers that capture their read data. post_cts_top.tcl hangs them back.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    set clock_pin [$inst findITerm A_CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $clock_pin disconnect
}
puts "SRAM clocks: [llength $::sram_clock_pins] clock pins taken off the tree"
