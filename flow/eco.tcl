# =============================================================================
# eco.tcl : hold and limit repair on the extracted routed layout
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
set block [ord::get_db_block]
source [file join [file dirname [info script]] modes.tcl]

# Extraction
# Repair after global routing saw estimated wires only. The routed layout is
# extracted and timed in both modes at both corners from here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef

puts "eco.tcl: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock balance
if {[env_var_exists_and_non_empty ECO_CLOCK_BALANCE_GAP]} {
    source [file join [file dirname [info script]] eco_clock_balance.tcl]
}

# Cells as routed
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
# Sign-off times the fast corner with 12% less wire capacitance than this
# extraction, which hastens data more than clocks, so hold keeps its own
# margin here.
set hold_margin 0.05
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
remove_fillers
global_route -start_incremental
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)

# Hold repair also pads endpoints that already meet the margin, as its own
# allowance for coupling and variation. On final-17 that took 409 of its 483
# hold buffers. ECO_HOLD_REPAIR_ARGS can end the padding, and the margin
# then has to cover the gap to sign-off's extraction by itself.
set hold_args {}
if {[env_var_exists_and_non_empty ECO_HOLD_REPAIR_ARGS]} {
    set hold_args $::env(ECO_HOLD_REPAIR_ARGS)
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_args -verbose

# Only new and resized cells move.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]
            && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco.tcl: [dict size $touched] nets routed again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args

# Antennas
# The router's antenna check reads up to a fifth less than sign-off's on
# long Metal4 nets (195.7 against 233.3 on a shared SRAM address net), so
# repair here keeps 20% clear of the ratio limits. It bridges such wires
# over another layer, and routing runs once more to clean up after it.
repair_antennas -ratio_margin 20
detailed_route {*}$route_args
check_antennas

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
puts "eco.tcl: after"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
