# =============================================================================
# post_place.tcl : spare cells and scan chains after global placement
# =============================================================================

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
