# Port timing of a level, flat or from its model

set session $::env(SESSION)
set corner $::env(CORNER)
puts "handoff_ports: $session session, $corner corner"

# read the libraries of one corner
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Read the level's netlists with the corner's delivered parasitics, or the
# model in a wrapper of the same ports
if {$session eq "flat"} {
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design -hier $::env(LEVEL)
    read_spef $::env(SPEF)
    foreach instance $::env(TILE_INSTANCES) {
        read_spef -path $instance $::env(TILE_SPEF)
    }
    report_parasitic_annotation
} else {
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(WRAPPER)
    link_design handoff_model
}

# The port delays count from the ideal clock edge in both sessions, because
# the model has no registers to take a mean arrival from. The views' own
# constraints apply otherwise.
set ::clock_tree_built 0
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# report the worst path through each port
proc report_ports {out label ports} {
    set clocks [lmap clock [all_clocks] { get_full_name [get_ports -quiet [get_property $clock sources]] }]
    foreach port $ports {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clocks || $direction ni {input output}} continue
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach check {setup hold} {
            set ends [find_timing_paths $side $port -path_delay [dict get {setup max hold min} $check] -group_path_count 1]
            if {![llength $ends]} {
                puts $out "$label $name $direction $check none"
                continue
            }
            set end [lindex $ends 0]
            set other [expr {$direction eq "input" ? [get_full_name [$end pin]] : [get_full_name [$end startpoint]]}]
            puts $out [format "%s %s %s %s %.4f %s" $label $name $direction $check [sta::time_sta_ui [$end slack]] $other]
        }
    }
}
set out [open $::env(PORTS_OUT) w]
report_ports $out port [get_ports *]

# A Liberty arc holds the clock latency inside it, so a path delay that
# ignores latency can not be carried by the model. Time the ports under such
# exceptions again as recovery and removal checks against the clock that
# each releases into (PLAIN_PORTS lists port:clock pairs).
if {[info exists ::env(PLAIN_PORTS)]} {
    foreach pair $::env(PLAIN_PORTS) {
        lassign [split $pair :] name clock
        set port [get_ports $name]
        unset_path_exceptions -from $port
        set_input_delay 0.0 -clock [get_clocks $clock] $port
        report_ports $out plain $port
    }
}
puts $out "end"
close $out
puts "handoff_ports: wrote $::env(PORTS_OUT)"
