# =============================================================================
# supply_pins.tcl : six TopMetal2 supply pins per rail
# =============================================================================
# Three pins per rail on each of the north and south edge strap pairs. VDD's
# strap lies outside VSS's on both edges, so it is opened in front of each
# VSS pin, and every pin reaches the die edge, where the chip's TopMetal2
# ring meets it. The pins alternate along each edge, VDD at 1/12, 5/12 and
# 9/12 of the width and VSS at 3/12, 7/12 and 11/12. They are the block's
# only supply pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer TopMetal2]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_y1 [$die yMax]
set die_width [expr {[$die xMax] - $die_x0}]
set pin_width [expr {round(30.0 * $dbu)}]
set opening [expr {round(50.0 * $dbu)}]
set pitch [expr {round(0.48 * $dbu)}]

# Edge straps: the widest TopMetal2 wires of a net, south first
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
    set straps [lsort -unique [lmap box $boxes {
        if {[lindex $box 1] - [lindex $box 0] == $width} { set box } else { continue }
    }]]
    if {[llength $straps] != 2} {
        error "supply_pins.tcl: [$net getName] has [llength $straps] edge straps, not 2"
    }
    lsort -integer -index 0 $straps
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set pin_xs [dict create]
foreach {name shares} {VDD {0.0833 0.4167 0.75} VSS {0.25 0.5833 0.9167}} {
    dict set pin_xs $name [lmap share $shares {
        expr {$die_x0 + round($die_width * $share / $pitch) * $pitch}
    }]
}

# Openings in VDD's edge straps in front of each VSS pin
foreach strap [edge_straps $vdd $layer] {
    lassign $strap y0 y1
    foreach x [dict get $pin_xs VSS] {
        set x0 [expr {$x - $opening / 2}]
        set x1 [expr {$x + $opening / 2}]
        foreach swire [$vdd getSWires] {
            foreach box [$swire getWires] {
                if {[$box yMin] > $y1 || [$box yMax] < $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
                    continue
                }
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal2"} {
                        odb::dbSBox_destroy $box
                    }
                    continue
                }
                if {[$box getTechLayer] ne $layer || [$box yMin] != $y0 || [$box yMax] != $y1} {
                    continue
                }
                set left [$box xMin]
                set right [$box xMax]
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                if {$left < $x0} {
                    odb::dbSBox_create $swire $layer $left $y0 $x0 $y1 $shape
                }
                if {$right > $x1} {
                    odb::dbSBox_create $swire $layer $x1 $y0 $right $y1 $shape
                }
            }
        }
    }
}

# Pins from each strap to the die edge
foreach {name net type} [list VDD $vdd POWER VSS $vss GROUND] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    set swire [lindex [$net getSWires] 0]
    lassign [edge_straps $net $layer] south north
    foreach x [dict get $pin_xs $name] {
        set x0 [expr {$x - $pin_width / 2}]
        set x1 [expr {$x + $pin_width / 2}]
        foreach {y0 y1} [list $die_y0 [lindex $south 1] [lindex $north 0] $die_y1] {
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
            $pin setPlacementStatus FIRM
        }
    }
    puts "supply_pins.tcl: $name has [llength [$bterm getBPins]] pins on TopMetal2"
}
