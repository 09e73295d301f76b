# Read the hand-off views back

set level $::env(LEVEL)
set out [open $::env(READ_OUT) w]

# list the abstract's pins, shapes and obstructions
read_lef $::env(TECH_LEF)
read_lef $::env(LEVEL_LEF)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    puts $out "lef missing $level"
} else {
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts $out [format "lef size %.3f %.3f" [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
    foreach mterm [$master getMTerms] {
        set shapes 0
        foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
        puts $out "lef pin [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]] $shapes"
    }
    puts $out "lef obstructions [llength [$master getObstructions]]"
}

# list each corner's pins and arcs
foreach corner $::env(CORNERS) {
    read_liberty $::env(LEVEL_LIB_$corner)
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
        puts $out "lib $corner missing $level"
        continue
    }
    set arcs [dict create]
    foreach arc_set [$cell timing_arc_sets] {
        dict incr arcs [get_name [$arc_set to]]
    }
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} continue
        set name [get_name $port]
        set count [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : 0}]
        puts $out "lib $corner pin $name [get_property $port direction] $count"
    }
    $ports finish
}
puts $out "end"
close $out
puts "handoff_read: wrote $::env(READ_OUT)"
