# =============================================================================
# post_resize.tcl : buffers off nets that met every limit
# =============================================================================

drop_unneeded_buffers
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
