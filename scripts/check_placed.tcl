# =============================================================================
# check_placed.tcl : constraints, macros, supplies and regions of a placed layout
# =============================================================================
# DEF=placed.def MODE=func OUTLINE_TCL=flow/outline/square.tcl openroad -exit scripts/check_placed.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {}
foreach macro {2P_512x32 1P_256x64 2P_256x32 2P_512x16} {
    lappend macros RM_IHPSG13_${macro}_c2_bm_bist
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc ::result {name ok detail} {
    puts [format "%-5s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

# =============================================================================
# Constraints in every mode
# =============================================================================

# An object query that finds nothing is a constraint that matches nothing.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}

set mode $::env(MODE)
set loaded [expr {![catch {read_sdc $root/constraints/weardec_$mode.sdc} message]}]
result "sdc_read $mode" $loaded [expr {$loaded ? "read" : $message}]
result "sdc_matches $mode" [expr {![llength $::unmatched]}] \
    "[llength $::unmatched] queries match nothing [lrange $::unmatched 0 2]"
# Multiple clocks are not asked for: that list is made before case analysis,
# so every register behind a test clock multiplexer would show.
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set lines [lmap line [split $report "\n"] { if {[string trim $line] eq ""} { continue } else { set line } }]
result "check_setup $mode" [expr {![llength $lines]}] [lindex $lines 0]

# =============================================================================
# Macros
# =============================================================================

set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set boxes {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        lappend faults "$name not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
                && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            lappend faults "$name overlaps $other"
        }
    }
    lappend boxes $name $box
}
result macros_legal [expr {![llength $faults]}] "[expr {[llength $boxes] / 2}] macros [lrange $faults 0 2]"

set placement [expr {![catch {check_placement -verbose} message]}]
result cells_legal $placement [expr {$placement ? "check_placement clean" : $message}]

# =============================================================================
# Supplies
# =============================================================================

set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins_connected [expr {![llength $open]}] "[llength $open] unconnected [lrange $open 0 2]"
foreach rail {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $rail} message]}]
    result "power_grid $rail" $grid_ok [expr {$grid_ok ? "connected" : $message}]
}

# =============================================================================
# Regions
# =============================================================================

# The outline's script leaves plain variables besides ::fp, so it runs in a
# procedure of its own.
if {![info exists ::env(OUTLINE_TCL)]} {
    result outline_read 0 "OUTLINE_TCL not set"
} elseif {[catch {apply {{} { source $::env(OUTLINE_TCL) }}} message]} {
    result outline_read 0 $message
} elseif {[dict exists $::fp anchors]} {
    source $root/scripts/region_anchor.tcl
    check_region_anchors $block $::fp
}

puts "check_placed: $failures failed"
if {$failures} {
    exit 1
}
