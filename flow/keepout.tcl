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

# Openings
# The gap through rows 2 and 3, and on the square outline the opening under
# it in row 4, are the ways north and south between the channels, so they
# hold no cells and leave their tracks to the wires.
#
# An opening marked to lose its rows also loses their Metal1 rails, and
# with them the supply stacks that would take tracks on every layer where a
# TopMetal1 strap crosses it.
source $::env(OUTLINE_TCL)
proc ::cut_rows_across {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set left [$box xMin]
        set right [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set west [expr {($x0 - $left) / $step}]
        if {$west > 0} {
            odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west $step
        }
        set start [expr {$left + (($x1 - $left + $step - 1) / $step) * $step}]
        set east [expr {($right - $start) / $step}]
        if {$east > 0} {
            odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $east $step
        }
        incr count
    }
    return $count
}

foreach keepout [dict get $::fp keepouts] {
    lassign $keepout name x0 y0 x1 y1 rows
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    puts "keepout.tcl: $name keep-out $x0 $y0 $x1 $y1"
    if {$rows eq "cut"} {
        set count [cut_rows_across [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        puts "keepout.tcl: $name cuts $count rows"
    }
}

# Back gap and slit
# Rows 2 and 3 stand 10 um apart, and on the 3:2 outline CW0 and FB0 10 um
# apart, which is narrower than two global-route cells. The global route
# jogged nets through both at the macros' corners and ended a track over
# capacity there, so both are closed to signal routing on the layers that
# the outline gives.
set tech [ord::get_db_tech]
foreach box [dict get $::fp closed] {
    lassign $box x0 y0 x1 y1 layers
    foreach layer $layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    puts "keepout.tcl: routing obstruction $x0 $y0 $x1 $y1 on $layers"
}

