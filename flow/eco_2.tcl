# =============================================================================
# eco_2.tcl : metal-only patch on spare cells of the routed layout
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]

# Cells as signed off
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco_2.tcl: start [dict size $start_cells] instances"

global_route -start_incremental

# Patch
source $::env(ECO_PATCH_TCL)
puts "eco_2.tcl: [llength $eco_spares] spares used, [llength $eco_touched] nets touched"

# Routing of the touched nets
foreach name $eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_2.tcl: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Antennas
# A diode would be a new cell, so a violation stops the stage.
set antenna_count [check_antennas]
puts "eco_2.tcl: antenna violations $antenna_count"

# Cells kept
# Every cell keeps its master, place and orientation, fill included.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
        puts "eco_2.tcl: cell $name differs from the start"
        incr moved
    }
}
set count_now [llength [$block getInsts]]
puts "eco_2.tcl: $count_now instances, $moved differ from the start"

# Timing on the extracted layout
source [file join [file dirname [info script]] modes.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef $::env(RESULTS_DIR)/6_0_eco.spef
puts "eco_2.tcl: after"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$moved > 0 || $count_now != [dict size $start_cells] || $antenna_count > 0
        || [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0
        || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0
        || [sta::max_fanout_violation_count] > 0} {
    error "eco_2.tcl: the patched layout changes a cell, misses timing, a limit or the antenna rule"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
