# =============================================================================
# post_grt.tcl : repair on global routes
# =============================================================================
# The flow's own repair at this step sizes every cell for slack and area and
# buffers paths that already meet. Here design repair keeps to the nets that
# break a limit, and setup repair changes only the cells of failing paths,
# with the arguments for that which GRT_SETUP_REPAIR_ARGS gives.

source [file join [file dirname [info script]] repair_scope.tcl]
if {[env_var_exists_and_non_empty SLOW_CAP_SCALE]} {
    source [file join [file dirname [info script]] slow_rc.tcl]
}

# Design repair
estimate_parasitics -global_routing
note_repair_scope
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -match_cell_footprint
drop_unneeded_buffers
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Timing repair
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(GRT_SETUP_REPAIR_ARGS) \
    -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(GRT_HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
