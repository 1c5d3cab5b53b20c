# =============================================================================
# pin_access_count.tcl : connected supply and signal pins of the block
# =============================================================================
# Sourced by pin_access.tcl, or alone on a written layout:
# LEF=weardec.lef DEF=pin_access.def OUT=DIR openroad -exit scripts/pin_access_count.tcl
#
# A pin counts as connected when a shape of its net on the pin's layer
# overlaps or abuts the pin shape, and that shape is joined by metal and
# vias to the ring (supply) or to the net's top-level port (signal).

if {[ord::get_db_block] eq "NULL"} {
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    read_lef $::env(LEF)
    read_def $::env(DEF)
}
set block [ord::get_db_block]
set inst [$block findInst u_weardec]
set master [$inst getMaster]
if {[$inst getOrient] ne "R0"} {
    error "pin_access: u_weardec is [$inst getOrient], not R0"
}
lassign [$inst getLocation] origin_x origin_y
set out $::env(OUT)
file mkdir $out
set spacing {Metal2 600 Metal3 600 TopMetal2 2000}

# =============================================================================
# Geometry
# =============================================================================

proc touches {a b} {
    expr {[lindex $a 0] eq [lindex $b 0]
          && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]
          && [lindex $a 2] <= [lindex $b 4] && [lindex $b 2] <= [lindex $a 4]}
}

proc placed {layer box} {
    global origin_x origin_y
    list $layer [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
        [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]
}

# Union of touching shapes; returns the component index of each shape
proc components {shapes} {
    set count [llength $shapes]
    set parent {}
    for {set i 0} {$i < $count} {incr i} { lappend parent $i }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set first [lindex $shapes $i]
            set second [lindex $shapes $j]
            set same_via [expr {[lindex $first 1] ne "" && [lindex $first 1] eq [lindex $second 1]}]
            if {!$same_via && ![touches [lindex $first 0] [lindex $second 0]]} {
                continue
            }
            set a $i
            while {[lindex $parent $a] != $a} { set a [lindex $parent $a] }
            set b $j
            while {[lindex $parent $b] != $b} { set b [lindex $parent $b] }
            lset parent $a $b
        }
    }
    set roots {}
    for {set i 0} {$i < $count} {incr i} {
        set a $i
        while {[lindex $parent $a] != $a} { set a [lindex $parent $a] }
        lappend roots $a
    }
    return $roots
}

# Via layers as shapes {{layer x0 y0 x1 y1} via_id}, cut layers left out
proc via_shapes {boxes x y id} {
    set shapes {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
        }
        lappend shapes [list [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] $id]
    }
    return $shapes
}

# Shapes of a net's special wires, with the ring's marked
proc special_shapes {net} {
    set shapes {}
    set id 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set bbox [$via getBBox]
                set x [expr {[$box xMin] - [$bbox xMin]}]
                set y [expr {[$box yMin] - [$bbox yMin]}]
                foreach shape [via_shapes [$via getBoxes] $x $y "via$id"] {
                    lappend shapes [list {*}$shape 0]
                }
                incr id
            } else {
                lappend shapes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax]] "" [expr {[$box getWireShapeType] eq "RING"}]]
            }
        }
    }
    return $shapes
}

# Shapes of a net's routed wire
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $iterator begin $wire
    set id 0
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set bbox [$via getBBox]
                set x [expr {[$shape xMin] - [$bbox xMin]}]
                set y [expr {[$shape yMin] - [$bbox yMin]}]
                lappend shapes {*}[via_shapes [$via getBoxes] $x $y "via$id"]
                incr id
            } else {
                lappend shapes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]] ""]
            }
        }
    }
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $iterator
    return $shapes
}

# =============================================================================
# Pins against the abstract's obstructions
# =============================================================================

# Least distance from each pin shape to an obstruction of its own layer;
# overlap counts as a negative distance.
set obstructions {}
foreach box [$master getObstructions] {
    lappend obstructions [placed [[$box getTechLayer] getName] $box]
}
set clearance_faults 0
set report [open $out/pin_clearance.rpt w]
puts $report "pin layer clearance_um required_um"
foreach term [$master getMTerms] {
    foreach mpin [$term getMPins] {
        foreach geometry [$mpin getGeometry] {
            set layer [[$geometry getTechLayer] getName]
            set pin [placed $layer $geometry]
            set least ""
            foreach obstruction $obstructions {
                if {[lindex $obstruction 0] ne $layer} {
                    continue
                }
                lassign $pin - ax0 ay0 ax1 ay1
                lassign $obstruction - bx0 by0 bx1 by1
                set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
                set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
                if {$dx < 0 && $dy < 0} {
                    set distance [expr {max($dx, $dy)}]
                } else {
                    set distance [expr {hypot(max($dx, 0), max($dy, 0))}]
                }
                if {$least eq "" || $distance < $least} {
                    set least $distance
                }
            }
            set required [expr {[dict exists $spacing $layer] ? [dict get $spacing $layer] : 0}]
            set shown [expr {$least eq "" ? "none" : [format %.3f [expr {$least / 1000.0}]]}]
            puts $report "[$term getName] $layer $shown [expr {$required / 1000.0}]"
            if {$least ne "" && $least < $required} {
                incr clearance_faults
                puts "pin_access: obstruction too close: pin [$term getName] $layer $shown um, needs [expr {$required / 1000.0}] um"
            }
        }
    }
}
close $report
puts "pin_access: pin shapes closer than the spacing to an obstruction of their layer: $clearance_faults"

# =============================================================================
# Supply pins
# =============================================================================

set supply_total 0
set supply_connected 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set shapes [special_shapes $net]
    set pins {}
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach geometry [$mpin getGeometry] {
            lappend pins [placed [[$geometry getTechLayer] getName] $geometry]
        }
    }
    set roots [components $shapes]
    set ring_roots [lsort -unique [lmap shape $shapes root $roots {
        if {[lindex $shape 2]} { set root } else { continue }
    }]]
    if {[llength $ring_roots] != 1} {
        puts "pin_access: $name ring falls into [llength $ring_roots] parts"
    }
    foreach pin $pins {
        incr supply_total
        set joined 0
        foreach shape $shapes root $roots {
            if {[touches $pin [lindex $shape 0]] && $root in $ring_roots} {
                set joined 1
                break
            }
        }
        incr supply_connected $joined
        puts [format "pin_access: supply %s pin %s at x %.2f y %.2f: %s" $name [lindex $pin 0] \
            [expr {[lindex $pin 1] / 1000.0}] [expr {[lindex $pin 2] / 1000.0}] \
            [expr {$joined ? "connected to the ring" : "NOT connected"}]]
    }
}
puts "pin_access: supply pins connected to the ring: $supply_connected of $supply_total"

# =============================================================================
# Signal pins
# =============================================================================

set signal_total 0
set signal_connected 0
set report [open $out/signal_pins.rpt w]
puts $report "pin layer net touched joined_to_port"
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_total
    set net [$iterm getNet]
    set pins {}
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            lappend pins [placed [[$geometry getTechLayer] getName] $geometry]
        }
    }
    set touched 0
    set joined 0
    if {$net ne "NULL"} {
        set shapes [wire_shapes $net]
        set roots [components $shapes]
        set port_roots {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set port [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    foreach shape $shapes root $roots {
                        if {[touches $port [lindex $shape 0]]} {
                            lappend port_roots $root
                        }
                    }
                }
            }
        }
        foreach pin $pins {
            foreach shape $shapes root $roots {
                if {[touches $pin [lindex $shape 0]]} {
                    set touched 1
                    if {$root in $port_roots} {
                        set joined 1
                    }
                }
            }
        }
    }
    incr signal_connected $joined
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $report "[$mterm getName] [lindex $pins 0 0] $net_name $touched $joined"
    if {!$joined} {
        puts "pin_access: signal pin [$mterm getName] ([lindex $pins 0 0]) NOT connected, touched $touched"
    }
}
close $report
puts "pin_access: signal pins connected to their port: $signal_connected of $signal_total"

# =============================================================================
# Top shapes against the abstract's obstructions
# =============================================================================

# The router and check_drc take no account of a block obstruction that a
# wire ends in, so every wire, via and special wire of the top is compared
# with the obstructions of its layer here.
set top_shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend top_shapes {*}[special_shapes $net]
    } else {
        lappend top_shapes {*}[wire_shapes $net]
    }
}
set intrusions 0
set least [dict create]
foreach shape $top_shapes {
    lassign [lindex $shape 0] layer ax0 ay0 ax1 ay1
    foreach obstruction $obstructions {
        lassign $obstruction obstruction_layer bx0 by0 bx1 by1
        if {$obstruction_layer ne $layer} {
            continue
        }
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            incr intrusions
            if {$intrusions <= 20} {
                puts [format "pin_access: %s shape (%.3f %.3f) (%.3f %.3f) lies in an obstruction" \
                    $layer [expr {$ax0 / 1000.0}] [expr {$ay0 / 1000.0}] [expr {$ax1 / 1000.0}] [expr {$ay1 / 1000.0}]]
            }
            continue
        }
        set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
        set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
        set distance [expr {hypot($dx, $dy)}]
        if {![dict exists $least $layer] || $distance < [lindex [dict get $least $layer] 0]} {
            dict set least $layer [list $distance $ax0 $ay0]
        }
    }
}
dict for {layer nearest} $least {
    lassign $nearest distance x y
    puts [format "pin_access: least distance from a top %s shape to an obstruction: %.3f um, shape at (%.3f, %.3f)" \
        $layer [expr {$distance / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "pin_access: top shapes in an obstruction of their layer: $intrusions of [llength $top_shapes]"

if {$supply_connected < $supply_total || $signal_connected < $signal_total || $intrusions > 0} {
    error "pin_access: [expr {$supply_total - $supply_connected}] supply and\
        [expr {$signal_total - $signal_connected}] signal pins not connected,\
        $intrusions shapes in obstructions"
}
