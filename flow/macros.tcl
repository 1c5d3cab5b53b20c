# =============================================================================
# macros.tcl : SRAM rows, orientations and positions
# =============================================================================

source [file join [file dirname [info script]] geometry.tcl]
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

set sv RM_IHPSG13_1P_256x64_c2_bm_bist
set sb RM_IHPSG13_2P_512x32_c2_bm_bist
set cw RM_IHPSG13_2P_256x32_c2_bm_bist
set fb RM_IHPSG13_2P_512x16_c2_bm_bist
lassign [dict get $::fp core] core_x0 core_y0 core_x1 core_y1
set heights [dict get $::fp heights]
set row3_top [dict get $::fp row3_top]

# Row 1, north edge, pins south
lassign [dict get $::fp row1] y orient
place_sram $sv u_sv0.* $core_x0 $y $orient
place_sram $sv u_sv1.* [dict get $::fp sv1_x] $y $orient

# Row 2, pins north into channel N, west of and east of the gap
lassign [dict get $::fp row2] y orient
place_sram $sv u_sv2.* $core_x0 $y $orient
place_sram $sv u_sv3.* [lindex [dict get $::fp gap] 1] $y $orient

# Row 3, back to back with row 2, pins south into channel S
place_sram $sb u_sb0.* [dict get $::fp sb_x] [expr {$row3_top - [dict get $heights SB]}] R0
place_sram $cw u_cw0.* [dict get $::fp cw_x] [expr {$row3_top - [dict get $heights CW]}] R0
place_sram $fb u_fb0.* [dict get $::fp fb_x] [expr {$row3_top - [dict get $heights FB]}] R0

# Row 4, south edge, pins north
lassign [dict get $::fp row4] y orient
place_sram $sb u_sb1.* [dict get $::fp sb_x] $y $orient
place_sram $cw u_cw1.* [dict get $::fp cw_x] $y $orient
place_sram $fb u_fb1.* [dict get $::fp fb_x] $y $orient
