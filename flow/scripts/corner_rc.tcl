# Wire RC of the flow's timing, corner by corner, as sign-off reads it.
#
# Sign-off extracts the routed layout with the kit's rules and scales the
# extracted capacitance by the corner's RC spread: 1.12 at the slow corner
# (maximum RC) and 0.88 at the fast one (minimum RC); the typical corner
# takes the rules as they are. Resistance is not scaled. The flow takes the
# same spread on its estimates before routing (the kit's per-layer values,
# which are correlated to the nominal rules) and on its extraction after
# routing, so that its slack reads as sign-off's.
#
# The routed layout is extracted by OpenROAD's own extractor from the DEF.
# The router's built-in extraction gave a median of half the wire resistance
# of the same routes (2,685 nets of the top over 200 ohm, capacitance equal),
# and a third on the 2 mm estimate bus nets, which put the flow's slack 0.29 ns
# above sign-off's.
#
# Sourced as the flow's layer parasitics file, and by the project's own
# scripts, which call the procedures below.

set ::rc_spread [dict create slow 1.12 typ 1.0 fast 0.88]
set ::corner_rc_folder [file dirname [file normalize [info script]]]

proc rc_scale {corner} {
    if {![dict exists $::rc_spread $corner]} {
        utl::error FLW 920 "No RC spread is known for corner $corner."
    }
    return [dict get $::rc_spread $corner]
}

# The corners of this session: the flow's list, or the one that a
# single-corner session names.
proc rc_corners {} {
    if {[info exists ::env(RC_CORNER)]} { return [list $::env(RC_CORNER)] }
    if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} { return $::env(CORNERS) }
    return {}
}

# A session of one corner (RC_CORNER set) has no named corners.
proc corner_flag {corner} {
    if {[info exists ::env(RC_CORNER)]} { return {} }
    return [list -corner $corner]
}

# Per-layer estimates: the kit's values, with each corner's capacitance
# scaled. With no corners defined, the session has one, taken as given.
proc corner_rc_estimates {{corners ""}} {
    if {$corners eq ""} { set corners [rc_corners] }
    set platform_rc $::env(PLATFORM_DIR)/setRC.tcl
    source $platform_rc
    set file [open $platform_rc]
    set text [read $file]
    close $file
    set layers 0
    foreach corner $corners {
        set scale [rc_scale $corner]
        foreach line [split $text "\n"] {
            if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
                set_layer_rc {*}[corner_flag $corner] -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
                incr layers
            } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind r c]} {
                set_wire_rc {*}[corner_flag $corner] $kind -resistance $r -capacitance [expr {$c * $scale}]
            }
        }
    }
    if {[llength $corners] > 0 && $layers == 0} {
        utl::error FLW 921 "No per-layer RC was read from $platform_rc."
    }
    puts "corner_rc: capacitance scaled by [join [lmap corner $corners { format {%s %s} $corner [rc_scale $corner] }] {, }]"
}

# Extracted parasitics: a copy of the nominal SPEF with the corner's
# capacitance unit, as sign-off makes it. Returns the copy's path.
proc corner_spef_copy {spef corner {folder ""} {name ""}} {
    set scale [rc_scale $corner]
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        utl::error FLW 922 "$spef does not give its capacitance as *C_UNIT 1 PF."
    }
    if {$folder eq ""} { set folder [file dirname $spef] }
    if {$name eq ""} { set name [file rootname [file tail $spef]]_$corner.spef }
    set copy [file join $folder $name]
    set out [open $copy w]
    puts -nonewline $out $scaled
    close $out
    puts "corner_rc: $corner parasitics in $copy (capacitance x $scale)"
    return $copy
}

# Extract the session's routed layout into a nominal SPEF: write it as DEF
# and run the extractor on it with the kit's rules.
proc extract_spef {spef {lefs ""}} {
    if {$lefs eq ""} {
        set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]
    }
    set def [file rootname $spef].def
    write_def $def
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_RULES) $::env(PLATFORM_DIR)/rcx_patterns.rules
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    exec $::env(EXTRACTOR) -no_init -no_splash -threads $threads -exit $::corner_rc_folder/extract.tcl >@ stdout 2>@ stderr
    file delete $def
    puts "corner_rc: extracted $spef"
}

# Read the nominal SPEF into each corner of the session, scaled.
proc read_corner_spef {spef {corners ""}} {
    if {$corners eq ""} { set corners [rc_corners] }
    foreach corner $corners {
        read_spef {*}[corner_flag $corner] [corner_spef_copy $spef $corner]
    }
}

# As the flow's layer parasitics file: set the estimates now.
if {[info exists ::env(LAYER_PARASITICS_FILE)] && [file normalize [info script]] eq [file normalize $::env(LAYER_PARASITICS_FILE)]} {
    corner_rc_estimates
}
