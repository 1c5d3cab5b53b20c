# =============================================================================
# 3x2.mk : flow settings of the 3:2 outline
# =============================================================================

# =============================================================================
# Floorplan
# =============================================================================

# Die 3:2, core inset 15 um east and west, 10 um north and south. The
# outline was fixed at the RTL freeze from that synthesis at 52%
# utilization (scripts/outline.py) and is kept for every later release, so
# that the chip's top takes the block's views unchanged.
export DIE_AREA    = 0 0 2286.00 1524.00
export CORE_AREA   = 15.36 11.34 2271.00 1514.00
export OUTLINE_TCL = $(WEARDEC_ROOT)/flow/outline/3x2.tcl

# Targets of the floorplan check
OUTLINE_ASPECT      = 1.5
OUTLINE_UTILIZATION = 52

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY = 0.62
