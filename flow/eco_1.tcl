# =============================================================================
# eco_1.tcl : functional patch on the signed-off routed layout
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]

# Cells as signed off
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "eco_1.tcl: start [dict size $start_cells] instances"

remove_fillers
global_route -start_incremental

# Patch
source $::env(ECO_PATCH_TCL)
puts "eco_1.tcl: [llength $eco_added] cells added, [llength $eco_rewired] pins rewired, [llength $eco_removed] cells removed"

# Nets that the patch touched
set touched [dict create]
foreach inst $eco_added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [lsort -unique $eco_old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        puts "eco_1.tcl: net $name left without pins is removed"
        odb::dbNet_destroy $net
    }
}
foreach pair $eco_rewired {
    set iterm [[eco_inst [lindex $pair 0]] findITerm [lindex $pair 1]]
    set net [$iterm getNet]
    dict set touched [$net getName] $net
}
foreach name $eco_old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

# Placement of the new cells
# Each new cell starts at the centre of the loads of its output, so that the
# patch stands beside the registers it feeds and the nets that reach it from
# afar already end there. Only new cells move in legalization.
foreach pass {1 2 3 4 5 6 7 8} {
    foreach inst $eco_added {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$iterm isOutputSignal] || [$other isOutputSignal]} {
                    continue
                }
                if {$pass == 1 && [lsearch -exact $eco_added $neighbour] >= 0} {
                    continue
                }
                if {[$neighbour getPlacementStatus] eq "NONE"} {
                    continue
                }
                set box [$neighbour getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $eco_added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco_1.tcl: no place for [$inst getName]"
    }
}

set held [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set held [$inst getName] $inst
    }
}
detailed_placement
dict for {name inst} $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $eco_added {
    puts "eco_1.tcl: placed [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

global_connect

# Routing
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_1.tcl: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Antennas
# New wires that break the ratio get diodes and one more route.
set antenna_count [check_antennas]
puts "eco_1.tcl: antenna violations $antenna_count"
if {$antenna_count > 0} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_antenna_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set antenna_count [check_antennas]
    puts "eco_1.tcl: antenna violations after repair $antenna_count"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Timing on the extracted layout
source [file join [file dirname [info script]] modes.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef $::env(RESULTS_DIR)/6_0_eco.spef
puts "eco_1.tcl: after"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# A patch that misses timing or a limit here needs its own repair round, so
# the stage stops rather than write the database.
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0
        || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0
        || [sta::max_fanout_violation_count] > 0 || $antenna_count > 0} {
    error "eco_1.tcl: the patched layout misses timing, a limit or the antenna rule"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
