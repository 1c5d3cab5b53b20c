# =============================================================================
# reset_early.tcl : earlier reset for clear arcs into one-cycle ends
# =============================================================================
# The reset trees are planned with their buffers at the centres of their
# groups, and placement repair joins these by chains along the nets' Steiner
# trees. On final-17 the core reset reached its registers 2.6 ns after the
# synchronizer's clock edge at the median and up to 6.9 ns, at the slow
# corner. Clear arcs carry that delay into ends that keep one cycle: the
# branch to the Viterbi unit's frame_state took 4.9 ns against 2.4 ns on
# final-15, and the enable of u_gate_pair_high missed by 1.99 ns before
# repair. Each register that starts such a path below RESET_EARLY_SLACK
# takes its reset from the earliest net of its own tree within reach. At 0
# ns this moved eight registers on final-17's placement, and the worst
# slack before repair rose to -0.84 ns.

set block [ord::get_db_block]
set scene [lindex $::env(CORNERS) 0]
set slack_limit $::env(RESET_EARLY_SLACK)
set reach 100.0
set least_gain 0.2
set units [$block getDbUnitsPerMicron]

proc ::is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Latest arrival from a clock at a pin, in the first scene
proc ::reset_arrival {pin_name scene} {
    set pin [sta::find_pin $pin_name]
    set paths [find_timing_paths -from [all_clocks] -through $pin -path_delay max -scenes $scene \
        -group_path_count 1 -endpoint_path_count 1]
    set latest {}
    foreach path $paths {
        foreach point [get_property $path points] {
            if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
                set arrival [get_property $point arrival]
                if {$latest eq {} || $arrival > $latest} {
                    set latest $arrival
                }
            }
        }
    }
    return $latest
}

# Rounds, since the next path through another register shows once one
# is moved
set trees [dict create]
set moved 0
for {set round 0} {$round < 8} {incr round} {
    set moved_before $moved

    # Registers that start late clear-arc paths
    set registers [dict create]
    foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max $slack_limit \
            -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin lib_pin_name] eq "RESET_B"} {
                set iterm [sta::sta_to_db_pin $pin]
                dict set registers [[$iterm getInst] getName] $iterm
            }
        }
    }
    puts "reset_early.tcl: [dict size $registers] registers start clear-arc paths under $slack_limit ns"

    # Reset tree of each register, from the first driver that is no buffer
    dict for {name iterm} $registers {
        set net [$iterm getNet]
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        set root [$net getName]
        if {![dict exists $trees $root]} {
            set nets [list $net]
            for {set i 0} {$i < [llength $nets]} {incr i} {
                foreach load [[lindex $nets $i] getITerms] {
                    set inst [$load getInst]
                    if {[$load isInputSignal] && [is_buffer $inst]} {
                        lappend nets [[$inst findITerm X] getNet]
                    }
                }
            }
            dict set trees $root $nets
        }

        # Nets of the tree within reach, earliest first
        lassign [$iterm getAvgXY] ok x y
        set own [$iterm getNet]
        set own_driver [$own getFirstOutput]
        set current [reset_arrival "[[$own_driver getInst] getName]/[[$own_driver getMTerm] getName]" $scene]
        set best $own
        set best_arrival $current
        foreach candidate [dict get $trees $root] {
            if {$candidate eq $own} {
                continue
            }
            set near 0
            foreach pin [$candidate getITerms] {
                lassign [$pin getAvgXY] ok px py
                if {abs($px - $x) + abs($py - $y) <= $reach * $units} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                continue
            }
            set driver [$candidate getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set arrival [reset_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $scene]
            if {$arrival ne {} && $arrival < $best_arrival} {
                set best $candidate
                set best_arrival $arrival
            }
        }
        if {$best ne $own && $current - $best_arrival >= $least_gain} {
            $iterm disconnect
            $iterm connect $best
            incr moved
            puts [format "reset_early.tcl: %s from %s (%.2f ns) to %s (%.2f ns)" \
                $name [$own getName] $current [$best getName] $best_arrival]
        }
    }
    if {$moved == $moved_before} {
        break
    }
    estimate_parasitics -placement
}
puts "reset_early.tcl: $moved registers take their reset from an earlier net"
