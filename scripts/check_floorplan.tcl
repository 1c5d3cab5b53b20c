# =============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed layout
# =============================================================================
# DEF=placed.def NETLIST=synth.v CONFIG=flow/config.mk OUTLINE_TCL=flow/outline/3x2.tcl openroad -exit scripts/check_floorplan.tcl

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

# Outline tables and settings
# The outline's script leaves plain variables besides ::fp, so it runs in a
# scope of its own. Its settings file stands beside it.
apply {{} { source $::env(OUTLINE_TCL) }}
set outline_file [file rootname $::env(OUTLINE_TCL)].mk
set channel [open $outline_file]
set outline_settings [read $channel]
close $channel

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
proc ::setting {text name} {
    if {[regexp -line "^(?:export\\s+)?$name\\s*=(.*)\$" $text -> value]} {
        return [string trim $value]
    }
    return ""
}
proc ::is_numbers {value count} {
    if {![string is list $value] || [llength $value] != $count} {
        return 0
    }
    foreach number $value {
        if {![string is double -strict $number]} {
            return 0
        }
    }
    return 1
}

# =============================================================================
# Outline and utilization
# =============================================================================

set die [$block getDieArea]
set core [$block getCoreArea]
set die_setting [setting $outline_settings DIE_AREA]
set core_setting [setting $outline_settings CORE_AREA]
set aspect_target [setting $outline_settings OUTLINE_ASPECT]
set utilization_target [setting $outline_settings OUTLINE_UTILIZATION]
set unset {}
foreach {name value count} [list DIE_AREA $die_setting 4 CORE_AREA $core_setting 4 \
        OUTLINE_ASPECT $aspect_target 1 OUTLINE_UTILIZATION $utilization_target 1] {
    if {![is_numbers $value $count]} {
        lappend unset $name
    }
}
set die_layout [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.2f [um $value] }]
if {[llength $unset]} {
    result outline 0 "[join $unset {, }] not set in [file tail $outline_file]"
} else {
    set die_planned [lmap value $die_setting { format %.2f $value }]
    result outline [expr {$die_layout eq $die_planned}] \
        "die [join $die_layout] um, DIE_AREA [join $die_planned] in [file tail $outline_file], aspect $aspect_target, utilization $utilization_target%"
}

set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
result aspect [expr {"OUTLINE_ASPECT" ni $unset && abs($aspect - $aspect_target) < 0.005}] \
    [format "die %.2f x %.2f um, %.4f to 1" $die_width $die_height $aspect]

# Each margin as the settings give it, or up to one site or row more where
# the floorplan put the core on the site grid, and never under the pin
# margins of 15 um east and west and 10 um north and south.
set site [[lindex [$block getRows] 0] getSite]
set margins [list \
    west [um [expr {[$core xMin] - [$die xMin]}]] \
    east [um [expr {[$die xMax] - [$core xMax]}]] \
    south [um [expr {[$core yMin] - [$die yMin]}]] \
    north [um [expr {[$die yMax] - [$core yMax]}]]]
set margins_ok [expr {"DIE_AREA" ni $unset && "CORE_AREA" ni $unset}]
if {$margins_ok} {
    lassign $die_setting die_x0 die_y0 die_x1 die_y1
    lassign $core_setting core_x0 core_y0 core_x1 core_y1
    foreach {side planned step least} [list \
            west [expr {$core_x0 - $die_x0}] [um [$site getWidth]] 15.0 \
            east [expr {$die_x1 - $core_x1}] [um [$site getWidth]] 15.0 \
            south [expr {$core_y0 - $die_y0}] [um [$site getHeight]] 10.0 \
            north [expr {$die_y1 - $core_y1}] [um [$site getHeight]] 10.0] {
        set margin [dict get $margins $side]
        set margins_ok [expr {$margins_ok && $planned >= $least && $margin > $planned - 0.005 && $margin < $planned + $step}]
    }
}
result margins $margins_ok [format "west %.2f east %.2f south %.2f north %.2f um" {*}[dict values $margins]]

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
result utilization [expr {"OUTLINE_UTILIZATION" ni $unset && abs($utilization - $utilization_target) <= 1.0}] \
    [format "%.1f%% (%.0f um2 synthesized, core %.0f um2)" $utilization $synthesized $core_area]

# =============================================================================
# Macros
# =============================================================================

set masters {
    SV RM_IHPSG13_1P_256x64_c2_bm_bist
    SB RM_IHPSG13_2P_512x32_c2_bm_bist
    CW RM_IHPSG13_2P_256x32_c2_bm_bist
    FB RM_IHPSG13_2P_512x16_c2_bm_bist
}
set macro_insts [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }]
set planned [dict get $::fp macros]
set unplanned {}
foreach inst $macro_insts {
    set matches 0
    foreach entry $planned {
        incr matches [string match [lindex $entry 0] [$inst getName]]
    }
    if {$matches != 1} {
        lappend unplanned [$inst getName]
    }
}
result macro_count [expr {[llength $macro_insts] == [llength $planned] && ![llength $unplanned]}] \
    "[llength $macro_insts] macros[expr {[llength $unplanned] ? ", outside the outline's table: [lrange $unplanned 0 2]" : ""}]"

# The outline's rows, numbered north to south, are the macros that share a
# back edge, which is the north edge at R0 and the south edge at MX.
set heights [dict get $::fp heights]
set macro_rows {}
foreach entry $planned {
    lassign $entry pattern kind x y orient
    dict set macro_rows $pattern [expr {round(($orient eq "MX" ? $y : $y + [dict get $heights $kind]) * $dbu)}]
}
set backs [lsort -integer -decreasing -unique [dict values $macro_rows]]
dict for {pattern back} $macro_rows {
    dict set macro_rows $pattern [expr {[lsearch $backs $back] + 1}]
}

set row_macros {}
foreach entry $planned {
    lassign $entry pattern kind x y orient
    set name [lindex [split $pattern .] 0]
    set row [dict get $macro_rows $pattern]
    set insts [lmap inst $macro_insts { if {[string match $pattern [$inst getName]]} { set inst } else { continue } }]
    if {[llength $insts] != 1} {
        result "macro $name" 0 "row $row, [llength $insts] macros match $pattern"
        continue
    }
    set inst [lindex $insts 0]
    dict lappend row_macros $row [list $inst $orient]
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    set ok [expr {[dict exists $masters $kind] && $master eq [dict get $masters $kind]}]
    set ok [expr {$ok && [$inst getOrient] eq $orient && $orient in {R0 MX} && [$inst isFixed]}]
    set ok [expr {$ok && [$box xMin] == round($x * $dbu) && [$box yMin] == round($y * $dbu)}]
    set detail [format "row %d %s %s at %.2f %.2f" $row [$inst getOrient] $master [um [$box xMin]] [um [$box yMin]]]
    if {!$ok} {
        append detail [format ", outline %s %s at %.2f %.2f" $orient $kind $x $y]
    }
    result "macro $name" $ok $detail
}

# Rows back to back: an MX row straight above an R0 row, 10 um apart
set pairs {}
set ok 1
for {set row 2} {$row <= [llength $backs]} {incr row} {
    set upper [expr {[dict exists $row_macros [expr {$row - 1}]] ? [dict get $row_macros [expr {$row - 1}]] : {}}]
    set lower [expr {[dict exists $row_macros $row] ? [dict get $row_macros $row] : {}}]
    if {![llength $upper] || ![llength $lower]
            || [lsort -unique [lmap macro $upper { lindex $macro 1 }]] ne "MX"
            || [lsort -unique [lmap macro $lower { lindex $macro 1 }]] ne "R0"} {
        continue
    }
    set bottom [tcl::mathfunc::min {*}[lmap macro $upper { [[lindex $macro 0] getBBox] yMin }]]
    set top [tcl::mathfunc::max {*}[lmap macro $lower { [[lindex $macro 0] getBBox] yMax }]]
    set distance [um [expr {$bottom - $top}]]
    set ok [expr {$ok && abs($distance - [dict get $::fp back]) < 0.01}]
    lappend pairs [format "rows %d and %d %g um apart" [expr {$row - 1}] $row [expr {round($distance * 100) / 100.0}]]
}
result back_to_back [expr {$ok && [llength $pairs]}] [expr {[llength $pairs] ? [join $pairs ", "] : "no MX row above an R0 row"}]

# Openings of the outline, at least 80 um between the macros beside them,
# and without rows where the outline cuts them
set opening_width 80.0
foreach keepout [dict get $::fp keepouts] {
    lassign $keepout name x0 y0 x1 y1 cut
    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set west [$core xMin]
    set east [$core xMax]
    foreach inst $macro_insts {
        set box [$inst getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
            continue
        }
        if {[$box xMin] + [$box xMax] < $x0 + $x1} {
            set west [expr {max($west, [$box xMax])}]
        } else {
            set east [expr {min($east, [$box xMin])}]
        }
    }
    set width [um [expr {$east - $west}]]
    set ok [expr {$width >= $opening_width && $west <= $x0 && $east >= $x1}]
    set detail [format "%.2f um wide at x = %.2f" $width [um $west]]
    if {$cut eq "cut"} {
        set crossing {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend crossing [$row getName]
            }
        }
        set ok [expr {$ok && ![llength $crossing]}]
        append detail [expr {[llength $crossing] ? ", [llength $crossing] rows across [lrange $crossing 0 2]" : ", no rows"}]
    }
    result $name $ok $detail
}

# =============================================================================
# Keep-outs
# =============================================================================

# No cell within 40 um of a macro's pin edge or 10 um of its other edges,
# nor in an opening of the outline
set halo [expr {round([dict get $::fp halo] * $dbu)}]
set back [expr {round([dict get $::fp back] * $dbu)}]
set keepouts {}
foreach inst $macro_insts {
    set box [$inst getBBox]
    set pin_south [expr {[$inst getOrient] eq "R0"}]
    lappend keepouts [list "beside [lindex [split [$inst getName] .] 0]" [expr {[$box xMin] - $back}] \
        [expr {[$box yMin] - ($pin_south ? $halo : $back)}] [expr {[$box xMax] + $back}] \
        [expr {[$box yMax] + ($pin_south ? $back : $halo)}]]
}
foreach keepout [dict get $::fp keepouts] {
    lassign $keepout name x0 y0 x1 y1
    lappend keepouts [list "in $name" {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
}
set intruders 0
set example ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout where x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
            set example "[$inst getName] $where"
            break
        }
    }
}
result keep_outs [expr {$intruders == 0}] "$intruders cells inside $example"

# =============================================================================
# Pins
# =============================================================================

# Ports of each edge in the outline's order, each bus in bit order, as the
# pin placement takes them
set port_edges {}
set edge_ports {}
set unmatched {}
foreach edge [dict get $::fp pins] {
    lassign $edge side layers from to track patterns
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} {
                lappend matched $name
            }
        }
        if {![llength $matched]} {
            lappend unmatched "$pattern (no port)"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    set index 0
    foreach name $names {
        dict set port_edges $name [list $side [lindex $layers [expr {$index % [llength $layers]}]]]
        incr index
    }
    dict set edge_ports $side [list $names $from $to $track]
}

set wrong $unmatched
set counted 0
set along {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} {
        continue
    }
    lassign [expr {[dict exists $port_edges $name] ? [dict get $port_edges $name] : {}}] side layer
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set edges {}
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            if {[$box yMax] == [$die yMax]} { lappend edges north }
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            set box_layer [[$box getTechLayer] getName]
            if {$side eq "" || $edges ne [list $side] || $box_layer ne $layer} {
                lappend wrong "$name ($edges $box_layer)"
            }
            if {![dict exists $along $name]} {
                dict set along $name [um [expr {($side in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]) / 2.0}]]
            }
        }
    }
    incr counted
}
result pin_sides [expr {![llength $wrong]}] "$counted ports, wrong: [lrange $wrong 0 4]"

# Along each edge in the outline's order, inside the span that it gives
set faults {}
set counts {}
dict for {side entry} $edge_ports {
    lassign $entry names from to track
    set previous ""
    foreach name $names {
        if {![dict exists $along $name]} {
            lappend faults "$name has no pin"
            continue
        }
        set position [dict get $along $name]
        if {$position < $from - $track || $position > $to + $track} {
            lappend faults [format "%s at %.2f outside %.2f to %.2f" $name $position $from $to]
        }
        if {$previous ne "" && $position <= [dict get $along $previous]} {
            lappend faults [format "%s at %.2f not after %s at %.2f" $name $position $previous [dict get $along $previous]]
        }
        set previous $name
    }
    lappend counts "$side [llength $names]"
}
result pin_order [expr {![llength $faults]}] \
    "[join $counts {, }] ports[expr {[llength $faults] ? ", [join [lrange $faults 0 2] {, }]" : " in order"}]"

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

# Taps on the die edge at their twelfths of the die width, VDD at 1, 5 and 9
# and VSS at 3, 7 and 11 on both edges
foreach {rail twelfths} {VDD {1 5 9} VSS {3 7 11}} {
    set bterm [$block findBTerm $rail]
    set taps {north {} south {}}
    set off_edge 0
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set twelfth [expr {12.0 * (([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / [$die dx]}]
                if {abs($twelfth - round($twelfth)) * $die_width / 12.0 > 0.5} {
                    set twelfth [format %.2f $twelfth]
                } else {
                    set twelfth [expr {round($twelfth)}]
                }
                if {[$box yMax] == [$die yMax]} {
                    dict lappend taps north $twelfth
                } elseif {[$box yMin] == [$die yMin]} {
                    dict lappend taps south $twelfth
                } else {
                    incr off_edge
                }
            }
        }
    }
    set north_taps [lsort -real [dict get $taps north]]
    set south_taps [lsort -real [dict get $taps south]]
    result "supply_taps $rail" [expr {$north_taps eq $twelfths && $south_taps eq $twelfths && !$off_edge}] \
        "twelfths of the width north $north_taps, south $south_taps, $off_edge off the die edge"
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

# The outline's settings come after the flow's and may set the layers.
set channel [open $::env(CONFIG)]
set flow_settings [read $channel]
close $channel
foreach {name variable} {MIN_ROUTING_LAYER min_layer MAX_ROUTING_LAYER max_layer} {
    set $variable [setting $outline_settings $name]
    if {[set $variable] eq ""} {
        set $variable [setting $flow_settings $name]
    }
}
set layer_ok [expr {$min_layer in {Metal1 Metal2} && $max_layer eq "Metal5"}]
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
    "flow [expr {$min_layer eq "" ? "unset" : $min_layer}] to [expr {$max_layer eq "" ? "unset" : $max_layer}], $high signal shapes above Metal5"

puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
