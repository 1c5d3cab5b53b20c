# =============================================================================
# slow_rc.tcl : slow corner wire capacitance as sign-off extracts it
# =============================================================================
# Sign-off times the slow corner with 1.12 times the nominal capacitance of
# the extraction rules. The kit's layer values are read again here and set
# for the first corner with their capacitance scaled by SLOW_CAP_SCALE.

set corner [lindex $::env(CORNERS) 0]
set scale $::env(SLOW_CAP_SCALE)
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled 0
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
        incr scaled
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
        set_wire_rc -$kind -corner $corner -resistance $r -capacitance [expr {$c * $scale}]
        incr scaled
    }
}
close $rc_file
if {$scaled < 7} {
    error "slow_rc.tcl: only $scaled layer and wire values read from setRC.tcl"
}
puts "slow_rc.tcl: $scaled layer and wire capacitances of corner $corner scaled by $scale"
