# =============================================================================
# pins.tcl : signal pins by edge
# =============================================================================

source $::env(OUTLINE_TCL)
set block [ord::get_db_block]

# Ports in the order given, with each bus in bit order
proc ::ports_of {patterns} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} {
                lappend found $name
            }
        }
        if {![llength $found]} {
            error "pins.tcl: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Spread NAMES over FROM..TO along one edge, at a pitch on the track grid.
# With several layers the pins take them in turn.
proc ::place_edge {names layers edge from to track} {
    set count [llength $names]
    set pitch [expr {max($track, floor(($to - $from) / ($count + 1) / $track) * $track)}]
    set start [expr {($from + $to) / 2.0 - $pitch * ($count - 1) / 2.0}]
    set start [expr {round($start / $track) * $track}]
    lassign [dict get $::fp die] x0 y0 x1 y1
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $pitch}]
        switch $edge {
            west  { set location [list $x0 $along] }
            east  { set location [list $x1 $along] }
            north { set location [list $along $y1] }
            south { set location [list $along $y0] }
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts "pins.tcl: $count pins on the $edge edge at a pitch of $pitch um"
}

# Edges in the outline's order
foreach edge [dict get $::fp pins] {
    lassign $edge side layers from to track patterns
    place_edge [ports_of $patterns] $layers $side $from $to $track
}
