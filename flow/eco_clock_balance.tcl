# =============================================================================
# eco_clock_balance.tcl : clock groups balanced again on the extraction
# =============================================================================
# The balance after the tree works on estimated wires. On the square the
# routed s_axil_aclk tree ended up to 0.10 ns away from clk, and in test the
# TAP's routed tree, split between the test pins and channel S, ended 0.20 ns
# after the multiplexers' groups. Here the early side of each gets buffers
# until it ends within ECO_CLOCK_BALANCE_GAP: ahead of u_aclk_mux's
# functional input for s_axil_aclk, ahead of a multiplexer's test input for
# its test group. No functional clock passes the test buffers.

source [file join [file dirname [info script]] scan_domain.tcl]

set groups [dict create clk {} aclk {} tck {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_domain $inst]
    if {[dict exists $groups $domain]} {
        dict lappend groups $domain [sta::find_pin "[$inst getName]/CLK"]
    }
}
set muxes [dict create clk u_clk_mux.u_cell aclk u_aclk_mux.u_cell]
set limit $::env(ECO_CLOCK_BALANCE_GAP)

proc ::group_means {groups} {
    set means {}
    dict for {domain pins} $groups {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
        }
        dict set means $domain [expr {$total / [llength $pins]}]
    }
    return $means
}

# Functional mode
# Timing read right after an insertion lagged behind it, so the buffers are
# counted once from the extracted gap, at 0.10 ns a buffer at the slow
# corner, as the balance after the tree measured them.
set_mode func
set means [group_means $groups]
set gap [expr {[dict get $means clk] - [dict get $means aclk]}]
set count [expr {$gap > $limit ? int(floor($gap / 0.10 + 0.5)) : 0}]
puts [format "eco_clock_balance.tcl: clk ends %.3f ns after s_axil_aclk, %d buffers" $gap $count]
for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins u_aclk_mux.u_cell/A0] \
        -buffer_name aclk_eco_$step -net_name aclk_eco_$step
}

# Test mode
set_mode test
for {set step 0} {$step < 8} {incr step} {
    set means [group_means $groups]
    puts [format "eco_clock_balance.tcl: test arrivals clk %.3f s_axil_aclk %.3f TAP %.3f ns" \
        [dict get $means clk] [dict get $means aclk] [dict get $means tck]]
    set changed 0
    foreach domain {clk aclk} {
        if {[dict get $means $domain] < [dict get $means tck] - $limit} {
            set mux [dict get $muxes $domain]
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $mux/A1] \
                -buffer_name tck_${domain}_eco_$step -net_name tck_${domain}_eco_$step
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
}
set_mode func
