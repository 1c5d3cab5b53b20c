# =============================================================================
# pre_resize.tcl : ties and reset trees before repair
# =============================================================================

source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
