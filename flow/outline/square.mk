# =============================================================================
# square.mk : flow settings of the square derivative
# =============================================================================

# =============================================================================
# Floorplan
# =============================================================================

# Square die, core inset 15 um east and west, 10 um north and south, at
# 57.5% utilization of the release 1.5 synthesis (scripts/outline.py). At
# 60% (1,742.4 um) the nets that cross row 2 overflowed the global route in
# every floorplan tried (runs/release_1_6.rst).
export DIE_AREA    = 0 0 1779.00 1779.00
export CORE_AREA   = 15.36 11.34 1764.00 1769.00
export OUTLINE_TCL = $(WEARDEC_ROOT)/flow/outline/square.tcl

# Targets of the floorplan check
OUTLINE_ASPECT      = 1.0
OUTLINE_UTILIZATION = 57.5

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY = 0.62

# Spare flops on the s_axil_aclk and tck trees within 440 um of every flop
# of their tree, which leaves 60 um of the 500 um bound to the cluster's
# spread and legalization.
export SPARE_TREE_REACH = 440

# =============================================================================
# Clock tree
# =============================================================================

# Repair after the tree and on global routes sees the slow corner's wires
# with sign-off's 1.12 times the nominal capacitance (flow/slow_rc.tcl), and
# keeps 0.7 ns of setup slack. The paths that cross rows 2 and 3 run over
# a millimetre of wire, and with nominal capacitance the flow read 0.95 ns
# where sign-off read 0.39 ns on the worst of them.
export SLOW_CAP_SCALE     = 1.12
export SETUP_SLACK_MARGIN = 0.7

# The s_axil_aclk tree is balanced until it ends no earlier than clk on the
# estimate. Square-2 stopped at 0.073 ns there and read 0.149 ns on the
# extracted layout.
export CLOCK_BALANCE_GAP = 0.0

# Registers whose clear arc starts a path that fails after the tree take
# their reset from an earlier point of their own reset tree
# (flow/reset_early.tcl).
export RESET_EARLY_SLACK = 0

# =============================================================================
# ECO
# =============================================================================

# s_axil_aclk against clk and the test clock groups are balanced again on
# the extracted layout, to 0.05 ns (flow/eco_clock_balance.tcl).
export ECO_CLOCK_BALANCE_GAP = 0.05

# Hold repair on the extracted layout stops at its margin, without padding
# the endpoints that meet it (tools/flow.mk), so the margin covers the gap
# of about 0.04 ns to sign-off's extraction at the fast corner.
export ECO_HOLD_MARGIN = 0.09
