# =============================================================================
# clock_report.tcl : clock insertion and skew at registers and SRAMs
# =============================================================================
# Run by clock_report.sh, one corner and one mode a session, because a
# session with several corners mixes their latencies.

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set mode $::env(MODE)
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
            RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}

# =============================================================================
# Views and layout
# =============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
if {$corner eq "slow"} {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_corner slow_1p08V_125C
} else {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_corner fast_1p32V_m55C
}
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_${sram_corner}.lib
}
read_def $::env(LAYOUT)

# Parasitics from the flow's SPEF, else estimated from placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "SPEF"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# =============================================================================
# Sinks
# =============================================================================

set block [ord::get_db_block]
set sinks {}
set largest_fanout 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?dfrbp} $master]} {
        set kind register
        set pins {CLK}
    } elseif {[lsearch -exact $macros $master] >= 0} {
        set kind sram
        set pins {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}
    } else {
        continue
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set fanout [[$iterm getNet] getITermCount]
        if {$fanout > $largest_fanout} {
            set largest_fanout $fanout
        }
        lappend sinks [list $kind "[$inst getName]/$pin" $inst]
    }
}

# A layout without a tree has leaf nets of hundreds of sinks, where the
# tree's leaves drive 8 at most. Its clocks are then left ideal, and the
# figures are no measurement.
set tree [expr {$largest_fanout <= 64}]

# Mode constraints, with propagated clocks where a tree exists. OCV
# derates are taken off, so the figures are those of the tree alone.
set ::clock_tree_built $tree
source $root/constraints/weardec_$mode.sdc
unset_timing_derate

# =============================================================================
# Arrivals
# =============================================================================

sta::find_timing_cmd 1
set arrivals [dict create]
set unclocked 0
set several 0
set register_latencies {}
foreach sink $sinks {
    lassign $sink kind name inst
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock_report.tcl: pin $name not found"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        incr unclocked
        continue
    }
    if {[llength $clocks] > 1} {
        incr several
    }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        incr unclocked
        continue
    }
    # Latency from the clock edge at the port, so a sink behind an
    # inverter counts from the falling edge
    set start [$path start_path]
    set edge [expr {$start eq "NULL" ? 0.0 : [$start arrival]}]
    set clock [get_name [lindex $clocks 0]]
    # An ideal clock arrives at every sink at its edge, whatever the
    # search through the untreed nets gives.
    set latency [expr {$tree ? ([$path arrival] - $edge) * 1e9 : 0.0}]
    dict lappend arrivals "$clock $kind" $latency
    dict lappend named $clock [list $latency $name]
    if {$kind eq "register"} {
        lappend register_latencies $inst $latency
    }
}

# =============================================================================
# Report
# =============================================================================

puts "CLOCKS corner $corner mode $mode tree $tree parasitics \"$parasitics\" sinks [llength $sinks] unclocked $unclocked several_clocks $several largest_sink_fanout $largest_fanout"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set all {}
    foreach kind {register sram} {
        if {![dict exists $arrivals "$clock $kind"]} {
            continue
        }
        set values [dict get $arrivals "$clock $kind"]
        set all [concat $all $values]
        set sorted [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "CLOCK %-5s %-10s %-12s %-8s %6d %7.3f %7.3f %7.3f %7.3f" $corner $mode $clock $kind \
                  [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] \
                  [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        dict set means $clock $kind $mean
    }
    if {[info exists named] && [dict exists $named $clock]} {
        set ordered [lsort -real -index 0 [dict get $named $clock]]
        foreach entry [concat [lrange $ordered 0 1] [lrange $ordered end-2 end]] {
            puts [format "SINK %-5s %-10s %-12s %7.3f %s" $corner $mode $clock {*}$entry]
        }
    }
    if {[llength $all]} {
        set sorted [lsort -real $all]
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        puts [format "CLOCK %-5s %-10s %-12s %-8s %6d %7.3f %7.3f %7.3f %7.3f" $corner $mode $clock all \
                  [llength $all] [lindex $sorted 0] $mean [lindex $sorted end] \
                  [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
}

# clk against s_axil_aclk at their registers
if {[info exists means] && [dict exists $means clk register] && [dict exists $means s_axil_aclk register]} {
    puts [format "BALANCE %-5s %-10s s_axil_aclk minus clk mean insertion at registers %7.3f" $corner $mode \
              [expr {[dict get $means s_axil_aclk register] - [dict get $means clk register]}]]
}

# =============================================================================
# Test-mode groups
# =============================================================================
# tck reaches the clk registers through u_clk_mux, the s_axil_aclk registers
# through u_aclk_mux and the TAP's registers straight from its pin. The
# groups are traced as the flow's balance traces them. Registers behind an
# inverted clock belong to none of the three and are counted as other.
if {$mode eq "scan_shift"} {
    source $root/flow/scan_domain.tcl
    set groups [dict create clk {} aclk {} tck {}]
    set other 0
    foreach {inst latency} $register_latencies {
        set domain [clock_domain $inst]
        if {[dict exists $groups $domain]} {
            dict lappend groups $domain $latency
        } else {
            incr other
        }
    }
    set group_means {}
    dict for {domain values} $groups {
        if {![llength $values]} {
            error "clock_report.tcl: no registers in the test-mode group $domain"
        }
        lappend group_means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    lassign $group_means clk_mean aclk_mean tap_mean
    set spread [expr {[tcl::mathfunc::max {*}$group_means] - [tcl::mathfunc::min {*}$group_means]}]
    puts [format "TEST_GROUPS %-5s %-10s clk %7.3f aclk %7.3f tap %7.3f spread %7.3f registers %d %d %d other %d" \
              $corner $mode $clk_mean $aclk_mean $tap_mean $spread \
              [llength [dict get $groups clk]] [llength [dict get $groups aclk]] [llength [dict get $groups tck]] $other]
}
