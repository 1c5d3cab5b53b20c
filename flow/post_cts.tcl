# =============================================================================
# post_cts.tcl : constraints on the built tree, then repair
# =============================================================================
# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree exists and timing is repaired from there.

# Slow corner capacitance
# Set ahead of the balance, so that the clocks are balanced on the wires
# that sign-off extracts.
if {[env_var_exists_and_non_empty SLOW_CAP_SCALE]} {
    source [file join [file dirname [info script]] slow_rc.tcl]
}

# clock_balance.tcl leaves the functional and test modes loaded.
set ::clock_tree_built 1
source [file join [file dirname [info script]] clock_balance.tcl]

# Spare flops are fixed once the tree holds them
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_dff_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

estimate_parasitics -placement
report_clock_skew

# Earlier reset for late clear arcs
if {[env_var_exists_and_non_empty RESET_EARLY_SLACK]} {
    source [file join [file dirname [info script]] reset_early.tcl]
}

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
