# =============================================================================
# post_place.tcl : spare cells and scan chains after global placement
# =============================================================================

# Test clock multiplexers
# An outline with a clock root puts both multiplexers there, since the
# trunks of the tree start at their outputs. Detailed placement legalizes
# them.
apply {{} {
    source $::env(OUTLINE_TCL)
    if {![dict exists $::fp clock_root]} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [dict get $::fp clock_root] x y
    foreach name {u_clk_mux.u_cell u_aclk_mux.u_cell} {
        set inst [$block findInst $name]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        puts "post_place.tcl: $name at $x $y"
    }
}}

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
