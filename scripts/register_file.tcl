# Register file timing and area

set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set instance [expr {[info exists ::env(RF_INSTANCE)] ? $::env(RF_INSTANCE) : ""}]
set prefix [expr {$instance eq "" ? "" : "$instance/"}]
set out [open $::env(RF_SECTIONS) w]
puts "register_file: corner $corner, instance [expr {$instance eq "" ? "tile" : $instance}]"

# Record each timing exception with its objects by name before the
# constraints are read. An exception on one bit can hide behind the worst
# path, so the path checks alone would miss it.
set exceptions {}
proc exception_objects {arguments} {
    set groups {}
    set key ""
    foreach argument $arguments {
        if {[regexp {^-(rise_|fall_)?(from|through|to)$} $argument -> edge side]} {
            set key $side
            continue
        }
        if {$key eq ""} continue
        set names {}
        foreach object $argument {
            if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
                lappend names {*}[object_names $type $object]
            } else {
                foreach {type command} {Pin get_pins Instance get_cells Clock get_clocks Port get_ports Net get_nets} {
                    foreach found [$command -quiet $object] { lappend names {*}[object_names $type $found] }
                }
            }
        }
        lappend groups $key $names
        set key ""
    }
    return $groups
}
proc object_names {type object} {
    switch $type {
        Pin { return [list instance [get_full_name [$object instance]]] }
        Instance { return [list instance [get_full_name $object]] }
        Clock { return [list clock [get_name $object]] }
        Net {
            set names {}
            foreach pin [get_pins -quiet -of_objects $object] {
                if {[$pin is_leaf]} { lappend names instance [get_full_name [$pin instance]] }
            }
            return $names
        }
        default { return [list $type [get_full_name $object]] }
    }
}
foreach command {set_multicycle_path set_false_path set_max_delay set_min_delay} {
    rename $command ::rf_original_$command
    proc $command {args} [string map [list @ $command] {
        lappend ::exceptions [list @ [file tail [info script]] [exception_objects $args]]
        uplevel 1 [list ::rf_original_@ {*}$args]
    }]
}

# read this corner's libraries only
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}

# read the tile database or link a top netlist
if {[info exists ::env(NETLISTS)] && $::env(NETLISTS) ne ""} {
    foreach lef $::env(LEFS) { read_lef $lef }
    foreach netlist $::env(NETLISTS) { read_verilog $netlist }
    link_design -hier $::env(DESIGN)
} else {
    read_db $::env(ODB_FILE)
}

# apply func mode on the built clock tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach extra $::env(EXTRA_SDC) {
    puts "register_file: extra constraints $extra"
    read_sdc $extra
}
set_propagated_clock [all_clocks]

# Read the routed parasitics with the corner's capacitance spread, as
# sign-off reads them, from copies beside the report.
set ::env(RC_CORNER) $corner
source $::env(PROJECT_ROOT)/flow/scripts/corner_rc.tcl
corner_rc_estimates [list $corner]
set copies [file dirname [file normalize $::env(RF_SECTIONS)]]
set stem [file rootname [file tail $::env(RF_SECTIONS)]]
read_spef [corner_spef_copy $::env(SPEF_FILE) $corner $copies ${stem}_own.spef]
if {$instance ne ""} {
    set tile_spef [corner_spef_copy $::env(TILE_SPEF_FILE) $corner $copies ${stem}_tile.spef]
    foreach tile $::env(TILE_INSTANCES) { read_spef -path $tile $tile_spef }
}
puts $out "corner $corner mode func instance [expr {$instance eq "" ? "tile" : $instance}]"

# sort the leaf cells
puts "register_file: sorting cells"
set leaves [sta::network_leaf_instances]
array set sequential {}
array set libcell_area {}
array set by_name {}
foreach inst $leaves {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} continue
    set libcell [get_name $cell]
    if {![info exists libcell_area($libcell)]} {
        set libcell_area($libcell) [get_property $cell area]
        set libcell_stops($libcell) [expr {[get_property $cell is_sequential] || [get_property $cell is_macro]}]
        set libcell_tie($libcell) [expr {[llength [get_lib_pins -of_objects $cell -filter "direction == input"]] == 0}]
        set libcell_buffer($libcell) [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
        set libcell_gate($libcell) [get_property $cell is_clock_gate]
    }
    set libcell_of($inst) $libcell
    set by_name([get_full_name $inst]) $inst
    if {$libcell_stops($libcell)} { set sequential($inst) 1 }
}
proc is_stop {inst} { info exists ::sequential($inst) }
proc named {pattern} {
    lmap name [array names ::by_name -regexp $pattern] { set ::by_name($name) }
}
proc pin_of {inst name} {
    set pin [$inst find_pin $name]
    if {$pin eq "NULL"} { error "register_file: [get_full_name $inst] has no pin $name" }
    return $pin
}
proc leaf_pins {inst direction} {
    set pins {}
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {($direction eq "out" && [$pin is_driver]) || ($direction eq "in" && [$pin is_load])} { lappend pins $pin }
    }
    $iterator finish
    return $pins
}
proc net_pins {pin} {
    set pins {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port])} { lappend pins $other }
    }
    $iterator finish
    return $pins
}

# walk combinational cells between registers
proc cone {pins direction} {
    set cells {}
    set edge {}
    array set seen {}
    set queue $pins
    for {set at 0} {$at < [llength $queue]} {incr at} {
        foreach other [net_pins [lindex $queue $at]] {
            if {[$other is_top_level_port]} continue
            if {$direction eq "forward" ? ![$other is_load] : ![$other is_driver]} continue
            set inst [$other instance]
            if {[is_stop $inst]} {
                lappend edge $other
                continue
            }
            if {[info exists seen($inst)]} continue
            set seen($inst) 1
            lappend cells $inst
            lappend queue {*}[leaf_pins $inst [expr {$direction eq "forward" ? "out" : "in"}]]
        }
    }
    return [list $cells $edge]
}

# Keep the cells of a cone that take their inputs only from the given
# instances (read side) or drive only into them (other sides). Synthesis
# merges some unit logic into the file's gates, and those cells drop out.
proc own_cells {cells inside direction} {
    array set kept {}
    foreach inst $cells { set kept($inst) 1 }
    foreach inst $inside { set kept($inst) 1 }
    foreach inst $cells {
        if {$::libcell_tie($::libcell_of($inst))} continue
        set others {}
        foreach pin [leaf_pins $inst [expr {$direction eq "inputs" ? "in" : "out"}]] {
            foreach other [net_pins $pin] {
                if {[$other is_top_level_port]} { lappend others PORT; continue }
                if {$direction eq "inputs" ? [$other is_driver] : [$other is_load]} { lappend others [$other instance] }
            }
        }
        set neighbours($inst) $others
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [array names neighbours] {
            if {![info exists kept($inst)]} continue
            foreach other $neighbours($inst) {
                if {$other eq "PORT" || (![info exists kept($other)] && !$::libcell_tie($::libcell_of($other)))} {
                    unset kept($inst)
                    set changed 1
                    break
                }
            }
        }
    }
    return [lmap inst $cells { expr {[info exists kept($inst)] ? $inst : [continue]} }]
}

# collect the file's cells by path
set rf_pattern "^[string map {. \\. / \\/} $prefix]u_rf\\."
set storage {}
set gates {}
set ties {}
set rf_other {}
foreach inst [named $rf_pattern] {
    set libcell $libcell_of($inst)
    if {[is_stop $inst] && $libcell_gate($libcell)} {
        lappend gates $inst
    } elseif {[is_stop $inst]} {
        lappend storage $inst
    } elseif {$libcell_tie($libcell)} {
        lappend ties $inst
    } else {
        lappend rf_other $inst
    }
}
puts "register_file: [llength $storage] storage flops, [llength $gates] clock gates, [llength $ties] tie cells by path"

# name the ports and their registers
proc registers {base} {
    set pattern "^[string map {. \\. / \\/ \[ \\\[} $::prefix$base](\\\[\\d+\\\])*\\$"
    lmap inst [named $pattern] { expr {[is_stop $inst] ? $inst : [continue]} }
}
set read_ports {
    rot0_read   u_tctl.rot0_read_address   {u_rot0.stored_q}
    rot1_read   u_tctl.rot1_read_address   {u_rot1.stored_q}
    bnd_read    u_tctl.bnd_read_address    {u_bnd.r_q}
    result_read u_tctl.result_read_address {u_tctl.fwd_out_data u_tctl.ret_out_data u_tctl.res_data}
}
set write_ports {
    rot0_write u_rot0.out_
    rot1_write u_rot1.out_
    bnd_write  u_bnd.out_
}

# trace the read side
set entry_outputs [lmap inst $storage { pin_of $inst Q }]
lassign [cone $entry_outputs forward] entry_fanout entry_ends
array set entry_end {}
foreach pin $entry_ends { set entry_end($pin) 1 }
set read_sources $storage
set read_cells {}
set read_ends {}
foreach {port address operands} $read_ports {
    set address_registers($port) [registers $address]
    lappend read_sources {*}$address_registers($port)
    set ends {}
    foreach base $operands {
        foreach inst [registers $base] {
            set pin [pin_of $inst D]
            if {[info exists entry_end($pin)]} { lappend ends $pin }
        }
    }
    set operand_pins($port) $ends
    puts $out "address $port [llength $address_registers($port)]"
    lappend read_ends {*}$ends
    puts "register_file: $port reads from [llength $address_registers($port)] address bits into [llength $ends] operand bits"
}
set address_outputs {}
foreach {port address operands} $read_ports {
    foreach inst $address_registers($port) { lappend address_outputs [pin_of $inst Q] }
}
lassign [cone $address_outputs forward] address_fanout
lassign [cone $read_ends backward] operand_fanin
array set operand_fanin_cell {}
foreach inst $operand_fanin { set operand_fanin_cell($inst) 1 }
foreach inst [concat $entry_fanout $address_fanout] {
    if {[info exists operand_fanin_cell($inst)] && ![info exists read_cell($inst)]} {
        set read_cell($inst) 1
        lappend read_cells $inst
    }
}
set read_own [own_cells $read_cells $read_sources inputs]

# trace the write side
set write_sinks {}
foreach inst $storage { lappend write_sinks [pin_of $inst D] }
foreach inst $gates { lappend write_sinks [pin_of $inst GATE] }
lassign [cone $write_sinks backward] write_cells write_starts
set write_own [own_cells $write_cells [concat $storage $gates] outputs]

# trace entry clocks and test inputs
set clock_pins [lmap inst $storage { pin_of $inst CLK }]
lassign [cone $clock_pins backward] clock_cells
set clock_own [own_cells $clock_cells [concat $storage $gates] outputs]
set test_pins {}
foreach inst [concat $storage $gates] {
    foreach pin [leaf_pins $inst in] {
        if {[$pin port_name] ni {D GATE CLK}} { lappend test_pins $pin }
    }
}
lassign [cone $test_pins backward] test_cells
set test_own [own_cells $test_cells [concat $storage $gates] outputs]

# sum the area of each group
proc area_line {group cells} {
    set total 0.0
    set buffers 0
    array set count {}
    foreach inst $cells {
        set libcell $::libcell_of($inst)
        set total [expr {$total + $::libcell_area($libcell)}]
        incr count($libcell)
        if {$::libcell_buffer($libcell)} { incr buffers }
    }
    set types [join [lmap libcell [lsort [array names count]] { string cat $libcell=$count($libcell) }] ,]
    if {$types eq ""} { set types - }
    puts $::out [format "area %s %d %.2f %d %s" $group [llength $cells] $total $buffers $types]
}
array set counted {}
foreach inst [concat $storage $gates $ties $rf_other] { set counted($inst) 1 }
proc uncounted {cells} {
    set left {}
    foreach inst $cells {
        if {[info exists ::counted($inst)]} continue
        set ::counted($inst) 1
        lappend left $inst
    }
    return $left
}
area_line storage_flops $storage
area_line clock_gates $gates
area_line tie_cells $ties
area_line other_by_path $rf_other
area_line read_logic [uncounted $read_own]
area_line write_logic [uncounted $write_own]
area_line entry_clock_buffers [uncounted $clock_own]
area_line scan_buffers [uncounted $test_own]

# List the path cells that also take control or unit inputs on their own.
# Most are the result port, which synthesis merged with the drain select.
area_line read_shared [uncounted $read_cells]
area_line write_shared [uncounted $write_cells]

# report the worst path of a set
set rf_clocks {}
proc worst {port check from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay [dict get {setup max hold min} $check] -group_path_count 1]
    if {![llength $ends]} {
        puts $::out "slack $port $check none"
        return
    }
    set end [lindex $ends 0]
    foreach clock [list [$end startpoint_clock] [$end target_clk]] {
        if {$clock ne "NULL" && [get_name $clock] ni $::rf_clocks} { lappend ::rf_clocks [get_name $clock] }
    }
    puts $::out [format "slack %s %s %.3f %s %s" $port $check [sta::time_sta_ui [$end slack]] \
        [get_full_name [$end pin]] [get_full_name [$end startpoint]]]
}

# count endpoints timed in one cycle
proc cycles {port check source from to} {
    set starts [expr {$from eq "any" ? {} : [list -from $from]}]
    set ends [find_timing_paths {*}$starts -to $to -path_delay [dict get {setup max hold min} $check] \
        -group_path_count [expr {2 * [llength $to] + 10}] -endpoint_path_count 1]
    set timed {}
    set single 0
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        if {$pin in $timed} continue
        lappend timed $pin
        set clock [$end target_clk]
        if {$clock eq "NULL"} {
            puts $::out "stretched $port $check $pin [get_full_name [$end startpoint]] unclocked"
            continue
        }
        set edge [sta::time_sta_ui [$end target_clk_time]]
        set period [sta::time_sta_ui [$clock period]]
        set cycle [expr {$check eq "setup" ? $edge / $period : $edge / $period + 1}]
        if {[$end is_path_delay]} {
            puts $::out "stretched $port $check $pin [get_full_name [$end startpoint]] path_delay"
        } elseif {[$end startpoint_clock] ne $clock || abs($cycle - 1.0) > 1e-6} {
            puts $::out [format "stretched %s %s %s %s cycles=%.3f" $port $check $pin [get_full_name [$end startpoint]] $cycle]
        } else {
            incr single
        }
    }
    puts $::out "cycle $port $check $source [llength $to] [llength $timed] $single"
}

# time the read ports
foreach {port address operands} $read_ports {
    puts "register_file: timing $port"
    set from [concat $storage $address_registers($port)]
    foreach check {setup hold} {
        worst $port $check $from $operand_pins($port)
        cycles $port $check entries $storage $operand_pins($port)
        cycles $port $check address $address_registers($port) $operand_pins($port)
    }
}

# time the write ports and look for strays
set write_sources {}
foreach {port base} $write_ports {
    puts "register_file: timing $port"
    set sources [lmap inst [named "^[string map {. \\. / \\/} $prefix$base]"] { expr {[is_stop $inst] ? $inst : [continue]} }]
    lappend write_sources {*}$sources
    foreach check {setup hold} {
        worst $port $check $sources $write_sinks
    }
}
array set write_source {}
foreach inst $write_sources { set write_source($inst) 1 }
set strays {}
foreach pin $write_starts {
    set inst [$pin instance]
    if {![info exists write_source($inst)] && $inst ni $strays} { lappend strays $inst }
}
foreach inst $strays {
    puts $out "stray write [get_full_name $inst]"
}
foreach check {setup hold} {
    cycles write $check sinks any $write_sinks
}

# Match each exception against the read and write path sets. A clock
# object matches when it clocks the file's paths.
if {![llength $rf_clocks]} {
    set rf_clocks [lmap clock [all_clocks] { get_name $clock }]
}
proc name_set {cells} {
    set names {}
    foreach inst $cells { dict set names [get_full_name $inst] 1 }
    return $names
}
set kinds [dict create \
    read [dict create from [name_set $read_sources] \
        through [name_set [concat $read_sources $read_cells [lmap pin $read_ends { $pin instance }]]] \
        to [name_set [lmap pin $read_ends { $pin instance }]]] \
    write [dict create from [name_set $write_sources] \
        through [name_set [concat $write_sources $write_cells $storage $gates]] \
        to [name_set [concat $storage $gates]]]]
set index 0
foreach exception $exceptions {
    lassign $exception command file groups
    incr index
    set touched {}
    dict for {kind sets} $kinds {
        set match 1
        foreach {side names} $groups {
            set hit 0
            foreach {type name} $names {
                if {($type eq "clock" && $side ne "through" && $name in $rf_clocks)
                    || ($type eq "instance" && [dict exists $sets $side $name])} {
                    set hit 1
                    break
                }
            }
            if {!$hit} { set match 0; break }
        }
        if {$match && [llength $groups]} { lappend touched $kind }
    }
    puts $out "exception $index $command [expr {[llength $touched] ? [join $touched ,] : "none"}] $file"
}
puts $out "exceptions [llength $exceptions]"
puts $out "end"
close $out
puts "register_file: corner $corner done"
