# =============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed layout
# =============================================================================
# DEF=placed.def NETLIST=synth.v CONFIG=flow/config.mk openroad -exit scripts/check_floorplan.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach macro {2P_512x32 1P_256x64 2P_256x32 2P_512x16} {
    lappend lefs $sram/RM_IHPSG13_${macro}_c2_bm_bist.lef
}
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(DEF)
source $root/flow/scan_domain.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc ::result {name ok detail} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}
proc ::um {value} {
    expr {$value / $::dbu}
}

# =============================================================================
# Outline and utilization
# =============================================================================

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
result aspect [expr {abs($aspect - 1.5) < 0.005}] [format "die %.2f x %.2f um, %.4f to 1" $die_width $die_height $aspect]

set west [um [expr {[$core xMin] - [$die xMin]}]]
set east [um [expr {[$die xMax] - [$core xMax]}]]
set south [um [expr {[$core yMin] - [$die yMin]}]]
set north [um [expr {[$die yMax] - [$core yMax]}]]
result margins [expr {min($west, $east) >= 15.0 && max($west, $east) < 16.0 && min($south, $north) >= 10.0 && max($south, $north) < 14.0}] \
    [format "west %.2f east %.2f south %.2f north %.2f um" $west $east $south $north]

# Utilization is the synthesized cells and the macros over the core.
set sizes {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set sizes [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set synthesized 0.0
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]
            && [dict exists $sizes $master]} {
        set synthesized [expr {$synthesized + [dict get $sizes $master]}]
    }
}
close $netlist
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $synthesized / $core_area}]
result utilization [expr {abs($utilization - 52.0) <= 1.0}] \
    [format "%.1f%% (%.0f um2 synthesized, core %.0f um2)" $utilization $synthesized $core_area]

# =============================================================================
# Macros
# =============================================================================

set rows {
    1 R0 {u_sv0 u_sv1}
    2 MX {u_sv2 u_sv3}
    3 R0 {u_sb0 u_cw0 u_fb0}
    4 MX {u_sb1 u_cw1 u_fb1}
}
set masters {
    u_sv RM_IHPSG13_1P_256x64_c2_bm_bist
    u_sb RM_IHPSG13_2P_512x32_c2_bm_bist
    u_cw RM_IHPSG13_2P_256x32_c2_bm_bist
    u_fb RM_IHPSG13_2P_512x16_c2_bm_bist
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] .] 0] $inst
    }
}
result macro_count [expr {[dict size $macros] == 10}] "[dict size $macros] macros"

set row_pitch 3.78
set boxes {}
foreach {row orient names} $rows {
    set previous ""
    foreach name $names {
        if {![dict exists $macros $name]} {
            result "macro $name" 0 "missing"
            continue
        }
        set inst [dict get $macros $name]
        set box [$inst getBBox]
        dict set boxes $name $box
        set master [[$inst getMaster] getName]
        set ok [expr {$master eq [dict get $masters [string range $name 0 3]]}]
        set ok [expr {$ok && [$inst getOrient] eq $orient && [$inst isFixed]}]
        if {$previous ne ""} {
            set ok [expr {$ok && [$box xMin] > [[dict get $boxes $previous] xMax]}]
        }
        switch $row {
            1 { set ok [expr {$ok && [um [expr {[$core yMax] - [$box yMax]}]] < $row_pitch}] }
            4 { set ok [expr {$ok && [$box yMin] == [$core yMin]}] }
        }
        result "macro $name" $ok [format "row %d %s %s at %.2f %.2f" $row [$inst getOrient] $master [um [$box xMin]] [um [$box yMin]]]
        set previous $name
    }
}

# Rows 2 and 3 back to back, 10 um apart, with the 80 um gap through both
if {[dict size $boxes] == 10} {
    set row2_bottom [[dict get $boxes u_sv2] yMin]
    set ok 1
    foreach name {u_sb0 u_cw0 u_fb0} {
        set ok [expr {$ok && abs([um [expr {$row2_bottom - [[dict get $boxes $name] yMax]}]] - 10.0) < 0.01}]
    }
    result back_to_back $ok "rows 2 and 3 10 um apart"
    set gap_x0 [expr {max([[dict get $boxes u_sv2] xMax], [[dict get $boxes u_sb0] xMax])}]
    set gap_x1 [expr {min([[dict get $boxes u_sv3] xMin], [[dict get $boxes u_cw0] xMin])}]
    result gap [expr {[um [expr {$gap_x1 - $gap_x0}]] >= 80.0}] \
        [format "%.2f um wide at x = %.2f" [um [expr {$gap_x1 - $gap_x0}]] [um $gap_x0]]
}

# =============================================================================
# Keep-outs
# =============================================================================

# No cell within 40 um of a macro's pin edge or 10 um of its other edges
set keepouts {}
dict for {name box} $boxes {
    set pin_south [expr {[[dict get $macros $name] getOrient] eq "R0"}]
    set halo [expr {round(40 * $dbu)}]
    set back [expr {round(10 * $dbu)}]
    lappend keepouts [list $name [expr {[$box xMin] - $back}] \
        [expr {[$box yMin] - ($pin_south ? $halo : $back)}] [expr {[$box xMax] + $back}] \
        [expr {[$box yMax] + ($pin_south ? $back : $halo)}]]
}
set intruders 0
set example ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
            set example "[$inst getName] beside $name"
            break
        }
    }
}
result keep_outs [expr {$intruders == 0}] "$intruders cells inside $example"

# =============================================================================
# Pins
# =============================================================================

set sides {
    west  {sym_* cfg_* clk rst_n}
    east  {m_axis_*}
    north {s_axil_*}
    south {tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} {
        continue
    }
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set edges {}
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            if {[$box yMax] == [$die yMax]} { lappend edges north }
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            set layer [[$box getTechLayer] getName]
            if {$side eq "" || $edges ne [list $side] || $layer ni {Metal2 Metal3}} {
                lappend wrong "$name ($edges $layer)"
            }
        }
    }
    incr counted
}
result pin_sides [expr {![llength $wrong]}] "$counted ports, wrong: [lrange $wrong 0 4]"

# Supply: six TopMetal2 pins per rail, three at each of the north and south edges
foreach rail {VDD VSS} {
    set bterm [$block findBTerm $rail]
    set north_pins 0
    set south_pins 0
    set other 0
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[[$box getTechLayer] getName] ne "TopMetal2"} {
                    incr other
                } elseif {$y > [$core yMax] - round(40 * $dbu)} {
                    incr north_pins
                } elseif {$y < [$core yMin] + round(40 * $dbu)} {
                    incr south_pins
                } else {
                    incr other
                }
            }
        }
    }
    result "supply_pins $rail" [expr {$north_pins == 3 && $south_pins == 3 && $other == 0}] \
        "$north_pins north, $south_pins south, $other elsewhere"
}

# =============================================================================
# Scan
# =============================================================================

set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set plain_masters {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}
set scan_flops {}
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        dict set scan_flops [$inst getName] $inst
    } elseif {$master in $plain_masters && [clock_domain $inst] in {clk aclk}} {
        lappend unscanned [$inst getName]
    }
}
result scan_flops [expr {![llength $unscanned]}] \
    "[dict size $scan_flops] scan flops, [llength $unscanned] clk or s_axil_aclk flops without scan [lrange $unscanned 0 2]"

# Next cell on a scan path: the SCD pins on NET, through buffers and the
# inverter pairs that repair puts in
proc ::scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set out [lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else { continue } }] 0]
            lappend found {*}[scan_loads [$out getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

set on_chain {}
set lengths {}
set chain_faults {}
set by_domain {}
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last ""
    while {1} {
        set next [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain: [llength $next] scan loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        set next [lindex $next 0]
        if {$next eq "scan_out\[$chain\]"} {
            break
        }
        if {[string match scan_out* $next] || [dict exists $on_chain [$next getName]]} {
            lappend chain_faults "chain $chain reaches $next"
            break
        }
        dict set on_chain [$next getName] $chain
        dict set domains [clock_domain $next] 1
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {$last ne "" && [regexp {\.stage1([$\[].*)?$} [$last getName]]} {
        lappend chain_faults "chain $chain ends on the first stage [$last getName]"
    }
    if {[dict size $domains] > 1} {
        lappend chain_faults "chain $chain mixes [dict keys $domains]"
    }
    dict lappend by_domain [lindex [dict keys $domains] 0] $length
    lappend lengths $length
}
result chains [expr {![llength $chain_faults]}] "lengths $lengths [lrange $chain_faults 0 2]"
result chain_cover [expr {[dict size $on_chain] == [dict size $scan_flops]}] \
    "[dict size $on_chain] of [dict size $scan_flops] scan flops on a chain"

# Chains of one domain differ by rounding only; s_axil_aclk has chains of
# its own, which may be shorter.
set spreads {}
set balanced [dict exists $by_domain clk]
dict for {domain domain_lengths} $by_domain {
    set shortest [tcl::mathfunc::min {*}$domain_lengths]
    set longest [tcl::mathfunc::max {*}$domain_lengths]
    set balanced [expr {$balanced && $shortest > 0 && $longest <= 1.05 * $shortest + 1}]
    lappend spreads "$domain $shortest to $longest"
}
result chain_balance $balanced [join $spreads ", "]

# scan_en reaches every test enable through a buffer tree of fanout 8 at most
set enables 0
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
            set out [lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else { continue } }] 0]
            lappend pending [$out getNet]
        } elseif {[[$iterm getMTerm] getName] in {SCE}} {
            incr enables
        }
    }
    set widest [expr {max($widest, $loads)}]
}
result scan_enable_tree [expr {$widest <= 8}] "$enables test enables, widest fanout $widest"

# =============================================================================
# Routing layers
# =============================================================================

set settings [read [open $::env(CONFIG)]]
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> min_layer
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer
set layer_ok [expr {[info exists min_layer] && [info exists max_layer]
    && $min_layer in {Metal1 Metal2} && $max_layer eq "Metal5"}]
# Signal wires above Metal5, read from the DEF's regular nets
set high 0
set def [open $::env(DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets && [regexp {(ROUTED|NEW) (TopMetal\d)} $line]} {
        incr high
    }
}
close $def
result routing_layers [expr {$layer_ok && $high == 0}] \
    "flow [expr {[info exists min_layer] ? $min_layer : {unset}}] to [expr {[info exists max_layer] ? $max_layer : {unset}}], $high signal shapes above Metal5"

puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
