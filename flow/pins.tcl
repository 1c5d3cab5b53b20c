# =============================================================================
# pins.tcl : signal pins by edge
# =============================================================================
# West and east pins face channel S, north pins the register corner east of
# row 1, south pins the TAP corner east of row 4.

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
lassign [dict get $::fp die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $::fp core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $::fp channel_s] channel_y0 channel_y1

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

# Spread NAMES over FROM..TO along one edge, at a pitch on the track grid
proc ::place_edge {names layer edge from to track} {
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
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts "pins.tcl: $count pins on the $edge edge at a pitch of $pitch um"
}

# West: soft-symbol input, reconfiguration output, clock and reset
set west [ports_of {sym_valid sym_ready sym_start sym_soft0* sym_soft1* clk rst_n
    cfg_valid cfg_rate* cfg_code cfg_length* cfg_error}]
place_edge $west Metal3 west $channel_y0 $channel_y1 0.42

# East: AXI4-Stream master
set east [ports_of {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser* m_axis_tkeep*
    m_axis_tdata*}]
place_edge $east Metal3 east $channel_y0 $channel_y1 0.42

# North: AXI4-Lite slave, east of row 1
set north [ports_of {s_axil_aclk s_axil_aresetn s_axil_aw* s_axil_w* s_axil_b* s_axil_ar*
    s_axil_r* s_axil_irq}]
place_edge $north Metal2 north [expr {[dict get $::fp row1_east] + 20.0}] [expr {$core_x1 - 5.0}] 0.48

# South: TAP and scan, east of row 4
set south [ports_of {tck trst_n tms tdi tdo test_mode scan_en scan_in* scan_out*}]
place_edge $south Metal2 south [expr {[dict get $::fp row4_east] + 20.0}] [expr {$core_x1 - 5.0}] 0.48
