# =============================================================================
# supply_pins.tcl : six TopMetal2 supply pins per rail
# =============================================================================
# Three pins per rail on each of the north and south edge strap pairs, at a
# sixth, a half and five sixths of the width. They are the block's only
# supply pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer TopMetal2]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_width [expr {[$die xMax] - $die_x0}]
set pin_length [expr {round(30.0 * $dbu)}]

# Edge straps: the widest TopMetal2 wires of each net
proc ::edge_straps {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer || [$box isVia]} {
                continue
            }
            lappend boxes [list [$box yMin] [$box yMax]]
        }
    }
    set width [tcl::mathfunc::max {*}[lmap box $boxes { expr {[lindex $box 1] - [lindex $box 0]} }]]
    lsort -unique [lmap box $boxes { if {[lindex $box 1] - [lindex $box 0] == $width} { set box } else { continue } }]
}

foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    set straps [edge_straps $net $layer]
    if {[llength $straps] != 2} {
        error "supply_pins.tcl: $name has [llength $straps] edge straps, not 2"
    }
    foreach strap $straps {
        lassign $strap y0 y1
        foreach share {0.1667 0.5 0.8333} {
            set x [expr {$die_x0 + round($die_width * $share / 0.48 / $dbu) * round(0.48 * $dbu)}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $layer [expr {$x - $pin_length / 2}] $y0 [expr {$x + $pin_length / 2}] $y1
            $pin setPlacementStatus FIRM
        }
    }
    puts "supply_pins.tcl: $name has [llength [$bterm getBPins]] pins on TopMetal2"
}
