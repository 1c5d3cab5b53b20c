# =============================================================================
# clock_balance.tcl : s_axil_aclk tree delayed to clk's insertion
# =============================================================================
# The two clocks are timed as synchronous, but the tree builder balances each
# on its own, and the small s_axil_aclk tree ends about 1 ns ahead of the clk
# tree. Buffers are added between the s_axil_aclk pin and its test
# multiplexer until the mean register arrivals lie within 0.1 ns. Ahead of
# the multiplexer they leave tck's way to the same registers unchanged.

source /opt/signoff/sdc.tcl
set mux_pin [get_pins u_aclk_mux.u_cell/A0]
set corner [lindex $::env(CORNERS) 0]

for {set step 0} {$step < 24} {incr step} {
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival s_axil_aclk $corner]}]
    puts [format "clock_balance.tcl: clk ends %.3f ns after s_axil_aclk" $gap]
    if {$gap < 0.1} {
        break
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $mux_pin \
        -buffer_name aclk_balance_$step -net_name aclk_balance_$step
}
