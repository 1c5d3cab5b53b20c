# =============================================================================
# eco_test_balance.tcl : test clock groups balanced on the extraction
# =============================================================================
# In test, tck reaches the clk and s_axil_aclk registers through their test
# multiplexers and the TAP's registers straight from the pin. The balance
# after the tree works on estimated wires, and on the square the TAP's
# routed tree, split between the test pins and channel S, ended 0.18 ns
# after the multiplexers' groups. Here an early group gets buffers ahead of
# its multiplexer's A1 pin until it ends within ECO_TEST_BALANCE_GAP of the
# TAP. No functional clock passes these buffers.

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
set limit $::env(ECO_TEST_BALANCE_GAP)

set_mode test
for {set step 0} {$step < 8} {incr step} {
    set means {}
    dict for {domain pins} $groups {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
        }
        dict set means $domain [expr {$total / [llength $pins]}]
    }
    puts [format "eco_test_balance.tcl: test arrivals clk %.3f s_axil_aclk %.3f TAP %.3f ns" \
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
