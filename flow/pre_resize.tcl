# =============================================================================
# pre_resize.tcl : ties, reset trees and repair scope before repair
# =============================================================================

source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] repair_scope.tcl]
estimate_parasitics -placement
note_repair_scope
