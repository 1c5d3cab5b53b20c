# =============================================================================
# macros.tcl : SRAM rows, orientations and positions
# =============================================================================

source $::env(OUTLINE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the one instance of MASTER whose name matches PATTERN, with its
# bounding box's lower-left corner at X Y.
proc ::place_sram {master pattern x y orient} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros.tcl: [llength $found] instances of $master match $pattern"
    }
    set inst [lindex $found 0]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros.tcl: %-14s %-4s at %9.2f %9.2f" [$inst getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# SRAMs in the outline's order
set masters [dict create \
    SV RM_IHPSG13_1P_256x64_c2_bm_bist \
    SB RM_IHPSG13_2P_512x32_c2_bm_bist \
    CW RM_IHPSG13_2P_256x32_c2_bm_bist \
    FB RM_IHPSG13_2P_512x16_c2_bm_bist]
foreach macro [dict get $::fp macros] {
    lassign $macro pattern kind x y orient
    place_sram [dict get $masters $kind] $pattern $x $y $orient
}
