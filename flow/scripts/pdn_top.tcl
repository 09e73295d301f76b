# Top power grid

# supply connections, SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*u_mem} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_mem} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*u_mem} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, TopMetal1 and TopMetal2 straps
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary

# Rows end at macros, so a rail may end far from the nearest strap of its
# net and carry its cells' current along Metal1 from one side only. Add a
# strap of that net a few microns inside each such end. The strap runs the
# full height, and its via stacks are trimmed after pdngen to the rows that
# asked for it, so that other rows keep their routing tracks.
set strap_pitch 75.6
set strap_offset 13.6
set strap_width 2.2
set end_reach 20.0
set end_inset 4.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]

# regular strap centres of each net
set regular {VSS {} VDD {}}
for {set k 0} {$core_left + $strap_offset + $k * $strap_pitch < $core_right} {incr k} {
    set centre [expr {$core_left + $strap_offset + $k * $strap_pitch}]
    dict lappend regular VSS $centre
    dict lappend regular VDD [expr {$centre + $strap_pitch / 2.0}]
}

# row spans, each the extent of a set of rows cut alike by the macros
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]] 1
}

proc strap_near {centres x reach} {
    foreach centre $centres {
        if {abs($centre - $x) <= $reach} { return $centre }
    }
    return {}
}

# Find the ends out of reach, and the centre of a span with no strap.
set ::row_end_straps {}
set added {VSS {} VDD {}}
foreach span [dict keys $spans] {
    lassign $span left right
    foreach net {VSS VDD} other {VDD VSS} {
        set inside {}
        foreach centre [concat [dict get $regular $net] [dict get $added $net]] {
            if {$centre - $strap_width / 2 >= $left && $centre + $strap_width / 2 <= $right} { lappend inside $centre }
        }
        set ends {}
        if {![llength $inside]} {
            lappend ends [expr {($left + $right) / 2.0}]
        } else {
            if {[tcl::mathfunc::min {*}$inside] - $left > $end_reach} { lappend ends [expr {$left + $end_inset}] }
            if {$right - [tcl::mathfunc::max {*}$inside] > $end_reach} { lappend ends [expr {$right - $end_inset}] }
        }
        foreach x $ends {
            set step [expr {$x < ($left + $right) / 2.0 ? 0.5 : -0.5}]
            while {[llength [strap_near [concat [dict get $regular $other] [dict get $added $other]] $x [expr {$strap_width + 3.0}]]]} {
                set x [expr {$x + $step}]
            }
            set x [expr {round($x * 100) / 100.0}]
            set near [strap_near [dict get $added $net] $x 5.0]
            if {[llength $near]} {
                dict lappend ::row_end_straps [list $net $near] $span
                continue
            }
            dict lappend added $net $x
            dict lappend ::row_end_straps [list $net $x] $span
            add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
                -offset [expr {$x - $core_left}] -number_of_straps 1 -nets $net -extend_to_boundary
        }
    }
}
puts "Top grid: row-end straps VSS [lsort -real [dict get $added VSS]], VDD [lsort -real [dict get $added VDD]]"
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps, which the
# core grid does not reach, and tie those to TopMetal1. One VSS and one VDD
# strap serve each supply zone (periphery below 38.8 um, array above 45.5 um),
# so that the rest of Metal5 over the feeder strip carries the symbol bus.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE -halo 2
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 5.0 -pitch 60.0 -offset 12.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Tie each tile's Metal5 supply pins to the TopMetal1 straps above them.
define_pdn_grid -name tile -macro -cells pce_tile -voltage_domains CORE -halo 2
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
