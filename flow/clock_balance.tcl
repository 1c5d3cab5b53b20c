# =============================================================================
# clock_balance.tcl : s_axil_aclk tree delayed to clk's insertion
# =============================================================================
# The two clocks are timed as synchronous, but the tree builder balances each
# on its own, and the small s_axil_aclk tree ends about 0.9 ns ahead of the
# clk tree. Buffers are added at the root of s_axil_aclk, behind its test
# multiplexer, until the mean register arrivals lie within 0.1 ns.

source /opt/signoff/sdc.tcl
set root_pin [get_pins u_aclk_mux.u_cell/X]
set corner [lindex $::env(CORNERS) 0]

for {set step 0} {$step < 24} {incr step} {
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival s_axil_aclk $corner]}]
    puts [format "clock_balance.tcl: clk ends %.3f ns after s_axil_aclk" $gap]
    if {$gap < 0.1} {
        break
    }
    set net [get_nets -of_objects $root_pin]
    insert_buffer -buffer_cell sg13g2_buf_2 -net $net \
        -buffer_name aclk_balance_$step -net_name aclk_balance_$step
}
