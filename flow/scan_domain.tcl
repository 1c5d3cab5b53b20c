# =============================================================================
# scan_domain.tcl : clock domain of a flip-flop
# =============================================================================

# Trace a flop's clock back through buffers, inverters and clock gates to
# the test clock multiplexer that drives it: clk, aclk, tck (straight from
# the pin, which only the TAP has), or inverted.
proc ::clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "scan_domain.tcl: [$inst getName] has no clock"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set domain tck
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] ne "tck"} {
                    error "scan_domain.tcl: [$inst getName] is clocked from [$bterm getName]"
                }
            }
            break
        }
        set cell [$driver getInst]
        set name [$cell getName]
        set master [[$cell getMaster] getName]
        if {[string match u_aclk_mux.* $name]} {
            set domain aclk
            break
        } elseif {[string match u_clk_mux.* $name]} {
            set domain clk
            break
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set iterm [$cell findITerm CLK]
        } elseif {[string match sg13g2_buf_* $master]} {
            set iterm [$cell findITerm A]
        } elseif {[string match sg13g2_inv_* $master]} {
            set iterm [$cell findITerm A]
            set inverted [expr {!$inverted}]
        } else {
            error "scan_domain.tcl: [$inst getName] has a clock through $name ($master)"
        }
    }
    if {$depth == 64} {
        error "scan_domain.tcl: clock of [$inst getName] not traced"
    }
    expr {$inverted ? "inverted" : $domain}
}
