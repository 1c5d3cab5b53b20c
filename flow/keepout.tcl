# =============================================================================
# keepout.tcl : rows and keep-outs around the SRAMs
# =============================================================================
# The SRAM pins all lie on one long edge (south at R0, north at MX). That
# edge keeps 40 um free of cells for the pin escapes; the other edges keep
# 10 um, which also separates the back-to-back rows 2 and 3. The gap through
# rows 2 and 3 is the only way north and south west of SV3, so it holds no
# cells and leaves its tracks to the wires.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(40.0 * $dbu)}]
set back [expr {round(10.0 * $dbu)}]
set core [$block getCoreArea]

cut_rows -halo_width_x 10 -halo_width_y 10

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $back, [$core xMin])}]
    set x1 [expr {min([$box xMax] + $back, [$core xMax])}]
    if {[$inst getOrient] eq "R0"} {
        set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
        set y1 [$box yMin]
    } else {
        set y0 [$box yMax]
        set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    }
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    puts "keepout.tcl: [$inst getName] pin edge keep-out [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]"
}

# Gap through rows 2 and 3
source [file join [file dirname [info script]] geometry.tcl]
lassign [dict get $::fp gap] gap_x0 gap_x1
set gap_y0 [expr {[dict get $::fp row3_top] - [dict get [dict get $::fp heights] SB]}]
set gap_y1 [expr {[lindex [dict get $::fp row2] 0] + [dict get [dict get $::fp heights] SV]}]
odb::dbBlockage_create $block [expr {round($gap_x0 * $dbu)}] [expr {round($gap_y0 * $dbu)}] \
    [expr {round($gap_x1 * $dbu)}] [expr {round($gap_y1 * $dbu)}]
puts "keepout.tcl: gap keep-out $gap_x0 $gap_y0 $gap_x1 $gap_y1"

# Back gap and slit
# Rows 2 and 3 stand 10 um apart, and CW0 and FB0 10 um apart, which is
# narrower than two global-route cells. The global route jogged nets
# through both at the macros' corners and ended a track over capacity
# there, so both are closed to signal routing below Metal5 and the gap is
# the one way through the two rows.
set tech [ord::get_db_tech]
lassign [dict get $::fp gap] gap_x0 gap_x1
lassign [dict get $::fp slit] slit_x0 slit_x1
set row3_top [dict get $::fp row3_top]
set row2_y [lindex [dict get $::fp row2] 0]
set band_x1 [dict get $::fp band_east]
set closed [list \
    [list [lindex [dict get $::fp core] 0] $row3_top $gap_x0 $row2_y] \
    [list $gap_x1 $row3_top $band_x1 $row2_y] \
    [list $slit_x0 [expr {$row3_top - [dict get [dict get $::fp heights] CW]}] $slit_x1 $row3_top]]
foreach box $closed {
    lassign $box x0 y0 x1 y1
    foreach layer {Metal2 Metal3 Metal4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    puts "keepout.tcl: routing obstruction $x0 $y0 $x1 $y1 on Metal2 to Metal4"
}
