# =============================================================================
# clock_balance.tcl : clock arrivals balanced in functional and test modes
# =============================================================================

# =============================================================================
# Functional mode
# =============================================================================
# The two clocks are timed as synchronous, but the tree builder balances each
# on its own, and the small s_axil_aclk tree ends about 1 ns ahead of the clk
# tree. Buffers are added between the s_axil_aclk pin and its test
# multiplexer until the mean register arrivals lie within 0.1 ns. Ahead of
# the multiplexer they leave tck's way to the same registers unchanged.

# An outline can stop at a smaller gap (CLOCK_BALANCE_GAP), where the
# routed tree ends later than its estimate.
source /opt/signoff/sdc.tcl
set mux_pin [get_pins u_aclk_mux.u_cell/A0]
set corner [lindex $::env(CORNERS) 0]
set limit [expr {[env_var_exists_and_non_empty CLOCK_BALANCE_GAP] ? $::env(CLOCK_BALANCE_GAP) : 0.1}]

for {set step 0} {$step < 24} {incr step} {
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival s_axil_aclk $corner]}]
    puts [format "clock_balance.tcl: clk ends %.3f ns after s_axil_aclk" $gap]
    if {$gap < $limit} {
        break
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $mux_pin \
        -buffer_name aclk_balance_$step -net_name aclk_balance_$step
}

# =============================================================================
# Test mode
# =============================================================================
# In test, tck reaches the clk and s_axil_aclk registers through the two
# multiplexers and the TAP registers straight from its pin, by three routes
# that the tree builder balances only roughly. Each group's mean arrival is
# brought within 0.1 ns of the latest: an early multiplexer gets buffers
# ahead of its A1 pin, and a multiplexer later than the TAP has its A1 pin
# moved one buffer up the tck tree, or the TAP's side of the tree delayed
# once the pin is at the root. None changes a functional clock of the core.
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] scan_domain.tcl]

set groups [dict create clk {} aclk {} tck {}]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_domain $inst]
    if {[dict exists $groups $domain]} {
        dict lappend groups $domain [sta::find_pin "[$inst getName]/CLK"]
    }
}
set muxes [dict create clk u_clk_mux.u_cell aclk u_aclk_mux.u_cell]

# Move the A1 pin of MUX to the input net of the buffer that drives it.
proc ::hang_earlier {mux} {
    set iterm [[[ord::get_db_block] findInst $mux] findITerm A1]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upstream
    if {[$net getITermCount] == 1} {
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    return 1
}

# A multiplexer already at the root of the tck tree: the rest of its net,
# the TAP's side, gets a buffer instead.
proc ::delay_tap {mux step} {
    set net [[[[ord::get_db_block] findInst $mux] findITerm A1] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && $name ni {u_clk_mux.u_cell u_aclk_mux.u_cell}} {
            lappend loads [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
        }
    }
    if {![llength $loads]} {
        return 0
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
        -buffer_name tck_tap_balance_$step -net_name tck_tap_balance_$step
    return 1
}

set_mode test
for {set step 0} {$step < 24} {incr step} {
    estimate_parasitics -placement
    set means {}
    dict for {domain pins} $groups {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
        }
        dict set means $domain [expr {$total / [llength $pins]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "clock_balance.tcl: test arrivals clk %.3f s_axil_aclk %.3f TAP %.3f ns" \
        [dict get $means clk] [dict get $means aclk] [dict get $means tck]]
    set changed 0
    foreach domain {clk aclk} {
        set mean [dict get $means $domain]
        set mux [dict get $muxes $domain]
        if {$mean < $latest - 0.1} {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $mux/A1] \
                -buffer_name tck_${domain}_balance_$step -net_name tck_${domain}_balance_$step
            set changed 1
        } elseif {$mean > [dict get $means tck] + 0.1} {
            if {![hang_earlier $mux] && ![delay_tap $mux $step]} {
                error "clock_balance.tcl: $mux/A1 hangs on no buffer of the tck tree"
            }
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
}
set_mode func
