# =============================================================================
# pre_grt.tcl : modes and route reserves before global routing
# =============================================================================

source $::env(WEARDEC_ROOT)/flow/modes.tcl

# The database keeps the layer adjustments from the floorplan but not the
# regional reserves, so the global route stage sets both again.
source $::env(FASTROUTE_TCL)
