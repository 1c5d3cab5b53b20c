# =============================================================================
# modes.tcl : functional and test constraints for repair
# =============================================================================
# tck reaches the two test clock multiplexers by different routes, so in test
# the s_axil_aclk and clk registers are clocked apart. Repair therefore runs
# in two modes at both corners: the flow's functional constraints, and scan
# capture with scan_en left free so that the shift paths count as well.

set ::clock_tree_built 1
read_sdc -mode func $::env(WEARDEC_SDC)
set ::sdc_scan_en_free 1
read_sdc -mode test $::env(WEARDEC_TEST_SDC)
define_scene test_slow -mode test -liberty $::env(SLOW_LIB_FILES)
define_scene test_fast -mode test -liberty $::env(FAST_LIB_FILES)
