# =============================================================================
# post_resize.tcl : limits after placement repair
# =============================================================================

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
