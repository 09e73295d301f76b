# Row-end strap trim

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows of each span
set span_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend span_rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]] \
        [list [$box yMin] [$box yMax]]
}

proc in_ranges {ranges y} {
    foreach range $ranges {
        if {$y >= [lindex $range 0] && $y <= [lindex $range 1]} { return 1 }
    }
    return 0
}

# Remove each row-end strap's vias and Metal5 pads in rows that did not ask
# for it. Vias to TopMetal2 and shapes outside rows (macro connections) stay.
set removed 0
dict for {strap wanted} $::row_end_straps {
    lassign $strap net x
    set keep {}
    set crossed {}
    dict for {span ranges} $span_rows {
        lassign $span left right
        if {$x < $left || $x > $right} continue
        lappend crossed {*}$ranges
        if {$span in $wanted} { lappend keep {*}$ranges }
    }
    set xlo [expr {round(($x - 1.2) * $dbu)}]
    set xhi [expr {round(($x + 1.2) * $dbu)}]
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            set centre_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            if {$centre_x < $xlo || $centre_x > $xhi} continue
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} { set via [$sbox getTechVia] }
                if {[[$via getTopLayer] getName] eq "TopMetal2"} continue
            } elseif {[[$sbox getTechLayer] getName] ne "Metal5"} {
                continue
            }
            set centre_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {![in_ranges $crossed $centre_y] || [in_ranges $keep $centre_y]} continue
            odb::dbSBox_destroy $sbox
            incr removed
        }
    }
}
puts "Top grid: removed $removed row-end strap vias and pads outside their rows"
