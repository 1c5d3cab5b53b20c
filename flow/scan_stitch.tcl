# =============================================================================
# scan_stitch.tcl : stitch scan chains by location
# =============================================================================
# Runs after global placement. Each flop's clock is traced back to its test
# clock multiplexer: the s_axil_aclk domain gets chains of its own. A
# synchronizer's first stage is always followed by its second stage, so no
# chain ends on it and its output feeds that flop alone.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set scan_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

source [file join [file dirname [info script]] scan_domain.tcl]

# Net on a pin, made if the pin has none
proc ::pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__$pin"]
        $iterm connect $net
    }
    return $net
}

# Serpentine order: bands 40 um tall, alternating east and west
proc ::serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / (40 * [[ord::get_db_block] getDbUnitsPerMicron])}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Flops by domain
set domains [dict create clk {} aclk {}]
set second_stage [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flops} {
        continue
    }
    set domain [clock_domain $inst]
    if {$domain eq "inverted"} {
        error "scan_stitch.tcl: [$inst getName] is clocked on the falling edge"
    }
    set name [$inst getName]
    if {[regexp {^(.*)\.stage2([$\[].*)?$} $name -> prefix]} {
        dict set second_stage $prefix $inst
        continue
    }
    dict lappend domains $domain $inst
}

# Chain counts: equal lengths, at least one chain for s_axil_aclk
set total [expr {[llength [dict get $domains clk]] + [llength [dict get $domains aclk]] + [dict size $second_stage]}]
set length [expr {int(ceil($total / double($chains)))}]
set aclk_chains [expr {max(1, int(round([llength [dict get $domains aclk]] / double($length))))}]
set counts [dict create aclk $aclk_chains clk [expr {$chains - $aclk_chains}]]

set chain 0
set report {}
foreach domain {clk aclk} {
    set order {}
    foreach inst [serpentine [dict get $domains $domain]] {
        lappend order $inst
        if {[regexp {^(.*)\.stage1([$\[].*)?$} [$inst getName] -> prefix]} {
            if {![dict exists $second_stage $prefix]} {
                error "scan_stitch.tcl: [$inst getName] has no second stage"
            }
            lappend order [dict get $second_stage $prefix]
            dict unset second_stage $prefix
        }
    }
    set count [dict get $counts $domain]
    set size [expr {int(ceil([llength $order] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
        set members [lrange $order [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]

        # A first stage is never cut from its second stage
        set last [lindex $members end]
        if {[regexp {\.stage1([$\[].*)?$} [$last getName]]} {
            error "scan_stitch.tcl: chain $chain would end on [$last getName]"
        }

        # scan_in, SCD, Q, ..., scan_out
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        foreach inst $members {
            set scd [$inst findITerm SCD]
            if {[$scd getNet] ne "NULL"} {
                $scd disconnect
            }
            $scd connect $net
            set net [pin_net $inst Q]
        }

        # The scan_out port is tied low until now; its tie or port buffer
        # is moved onto the chain.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set out_net [$scan_out getNet]
        set driver [$out_net getFirstOutput]
        set driver_inst [$driver getInst]
        if {[string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
            set input [$driver_inst findITerm A]
            set old_net [$input getNet]
            $input disconnect
            $input connect $net
        } else {
            set old_net $out_net
            $scan_out disconnect
            $scan_out connect $net
        }

        # Drop the tie once it drives nothing
        if {[$old_net getBTermCount] == 0 && [$old_net getITermCount] == 1} {
            set tie [[lindex [$old_net getITerms] 0] getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {[$old_net getITermCount] == 0 && [$old_net getBTermCount] == 0} {
            odb::dbNet_destroy $old_net
        }
        # Port buffers
        # Port buffering ran before the chains existed, so each scan port
        # gets its own buffer here unless one already stands at it.
        set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set in_masters [lmap iterm [$in_net getITerms] {[[$iterm getInst] getMaster] getName}]
        if {[lsearch -not -glob $in_masters sg13g2_buf_*] >= 0} {
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$in_net getName]] \
                -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
        }
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set out_driver [$out_net getFirstOutput]
        if {[$out_net getITermCount] != 1 || $out_driver eq "NULL"
                || ![string match sg13g2_buf_* [[[$out_driver getInst] getMaster] getName]]} {
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports "scan_out\[$chain\]"] \
                -buffer_name scan_out_buffer_$chain -net_name scan_out_buffered_$chain
        }

        # Timing repair after the tree takes out buffers that gain no
        # slack, and once left scan_in[10] on a flop's scan pin.
        foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
            [$iterm getInst] setDoNotTouch 1
        }
        [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst] setDoNotTouch 1
        lappend report [format "chain %2d %-4s %4d flops" $chain $domain [llength $members]]
        incr chain
    }
}
if {[dict size $second_stage]} {
    error "scan_stitch.tcl: second stages without a first: [dict keys $second_stage]"
}
puts "scan_stitch.tcl: $total flops, $chains chains, about $length flops each"
puts [join $report "\n"]
