# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Map each plain flop to its mux-D scan twin, which has the same pins plus SCD and SCE.
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# replace every flop in place, keeping its name and connections
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "Scan swap: $swapped flops replaced by scan flops"

# Give inferred clock gates the scan enable on their test pin, which synthesis
# ties low, so that shift clocks every flop behind them.
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_pin [$inst findITerm SCE]
    set net [$test_pin getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} continue
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr opened
}
puts "Scan swap: $opened clock gates opened by scan_en"
