# =============================================================================
# post_cts.tcl : constraints on the built tree, then repair
# =============================================================================
# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree exists and timing is repaired from there.

set ::clock_tree_built 1
source [file join [file dirname [info script]] clock_balance.tcl]
read_sdc -mode func $::env(WEARDEC_SDC)

# Test mode
# tck reaches the two test clock multiplexers by different routes, so in test
# the s_axil_aclk registers are clocked over a nanosecond after the rest.
# Hold is repaired in scan capture too, with scan_en left free so that the
# shift paths count as well.
set ::sdc_scan_en_free 1
read_sdc -mode test $::env(WEARDEC_TEST_SDC)
define_scene test_slow -mode test -liberty $::env(SLOW_LIB_FILES)
define_scene test_fast -mode test -liberty $::env(FAST_LIB_FILES)

estimate_parasitics -placement
report_clock_skew
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
