# =============================================================================
# pin_access.tcl : chip-level access to every pin of the abstract
# =============================================================================
# LEF=weardec.lef NETLIST=pin_access_top.v OUT=DIR THREADS=6 <router> -exit scripts/pin_access.tcl

set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set out $::env(OUT)
file mkdir $out
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# =============================================================================
# Design
# =============================================================================

read_lef $tech_lef
read_lef $::env(LEF)
read_verilog $::env(NETLIST)
link_design weardec_top

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst u_weardec]
set master [$inst getMaster]

# =============================================================================
# Die and block placement
# =============================================================================

# The margin is a multiple of 3.36 um, so the block's pins stay on the
# Metal2 (0.48 um) and Metal3 (0.42 um) tracks of the top.
set margin 201.6
set block_width  [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set die_width  [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]

# The die and core are set through odb, because initialize_floorplan wants
# a placement site and the top has no rows. The core is the block's outline,
# so that the ring's offsets count from the block.
proc dbu {microns} { return [expr {round($microns * $::dbu)}] }
$block setDieArea [odb::new_Rect 0 0 [dbu $die_width] [dbu $die_height]]
$block setCoreArea [odb::new_Rect [dbu $margin] [dbu $margin] \
    [dbu [expr {$margin + $block_width}]] [dbu [expr {$margin + $block_height}]]]
make_tracks

place_inst -name u_weardec -location [list $margin $margin] -status FIXED
set outline [$inst getBBox]
puts "pin_access: die $die_width x $die_height um, weardec at ($margin, $margin)"

# =============================================================================
# Supply ring
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rail spacing of 5 um keeps the kit's recommended TopMetal2 space between
# lines wider than 5 um over a long parallel run (TM2.bR).
set ring_offset  20.0
set ring_width   10.0
set ring_spacing 5.0
define_pdn_grid -name ring
add_pdn_ring -grid ring -layers TopMetal2 -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
pdngen

# =============================================================================
# Supply pin connections
# =============================================================================

# The grid commands draw no straps across TopMetal2's preferred direction
# and take no wire from a block pin out to a ring, so these connections are
# drawn as odb special wires, and the grid then adds their vias. Each pin
# gets a TopMetal2 stub over its whole shape out to the ring. A stub of the
# inner rail's net ends on that rail. A stub of the outer rail's net stops
# short of the inner rail, and a TopMetal1 bridge under it carries the net
# on to the outer rail.
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set tm1_gap [dbu 2.0]
set tm2_gap [dbu $ring_spacing]

# Ring rail of a net beside the north or south edge
proc ring_rail {net side} {
    global tm2 outline
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $tm2 || [$box getWireShapeType] ne "RING"} {
                continue
            }
            if {[$box getDX] <= [$box getDY]} {
                continue
            }
            if {($side eq "north" && [$box yMin] >= [$outline yMax])
                || ($side eq "south" && [$box yMax] <= [$outline yMin])} {
                return [list [$box yMin] [$box yMax]]
            }
        }
    }
    error "pin_access: no $side ring rail for [$net getName]"
}

set supply_pins {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set term [$master findMTerm $name]
    foreach mpin [$term getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] ne $tm2} {
                error "pin_access: $name pin on [[$geometry getTechLayer] getName], not TopMetal2"
            }
            set x0 [expr {[$geometry xMin] + [$outline xMin]}]
            set y0 [expr {[$geometry yMin] + [$outline yMin]}]
            set x1 [expr {[$geometry xMax] + [$outline xMin]}]
            set y1 [expr {[$geometry yMax] + [$outline yMin]}]
            if {$y1 == [$outline yMax]} {
                set side north
            } elseif {$y0 == [$outline yMin]} {
                set side south
            } else {
                error "pin_access: $name pin at ($x0, $y0) is on no north or south edge"
            }
            lappend supply_pins [list $name $side $x0 $y0 $x1 $y1]
        }
    }
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach pin $supply_pins {
    lassign $pin name side x0 y0 x1 y1
    set net [$block findNet $name]
    set other [expr {$net eq $vdd ? $vss : $vdd}]
    set rail [ring_rail $net $side]
    set other_rail [ring_rail $other $side]
    set swire [odb::dbSWire_create $net ROUTED]
    if {$side eq "north"} {
        set inner [expr {[lindex $rail 0] < [lindex $other_rail 0]}]
        if {$inner} {
            odb::dbSBox_create $swire $tm2 $x0 $y0 $x1 [lindex $rail 1] STRIPE
        } else {
            odb::dbSBox_create $swire $tm2 $x0 $y0 $x1 [expr {[lindex $other_rail 0] - $tm2_gap}] STRIPE
            odb::dbSBox_create $swire $tm1 $x0 [expr {$y1 + $tm1_gap}] $x1 [lindex $rail 1] STRIPE
        }
    } else {
        set inner [expr {[lindex $rail 1] > [lindex $other_rail 1]}]
        if {$inner} {
            odb::dbSBox_create $swire $tm2 $x0 [lindex $rail 0] $x1 $y1 STRIPE
        } else {
            odb::dbSBox_create $swire $tm2 $x0 [expr {[lindex $other_rail 1] + $tm2_gap}] $x1 $y1 STRIPE
            odb::dbSBox_create $swire $tm1 $x0 [lindex $rail 0] $x1 [expr {$y0 - $tm1_gap}] STRIPE
        }
    }
    puts [format "pin_access: %s %s pin x %.2f to %.2f, %s rail, %s" $name $side \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$inner ? "inner" : "outer"}] \
        [expr {$inner ? "TopMetal2 stub" : "TopMetal2 stub and TopMetal1 bridge"}]]
}

# Vias between the bridges, the stubs and the ring
pdngen -reset
define_pdn_grid -existing -name bridges
add_pdn_connect -grid bridges -layers {TopMetal1 TopMetal2}
pdngen -failed_via_report $out/failed_vias.rpt

# =============================================================================
# Signal routing
# =============================================================================

place_pins -hor_layers Metal3 -ver_layers Metal2
set_routing_layers -signal Metal2-Metal5
global_route -guide_file $out/route.guide
detailed_route -output_drc $out/route_drc.rpt -verbose 1
write_def $out/pin_access.def

# =============================================================================
# Checks
# =============================================================================

drt::check_drc -output_file $out/check_drc.rpt
puts "pin_access: antenna violations: [check_antennas -report_file $out/antenna.rpt]"
foreach name {VDD VSS} {
    check_power_grid -net $name -dont_require_terminals -error_file $out/power_grid_$name.rpt
}

# Pin counts and obstruction checks; an open pin or a shape inside an
# obstruction fails the session
source [file join [file dirname [info script]] pin_access_count.tcl]

foreach report {route_drc.rpt check_drc.rpt} {
    if {[file size $out/$report] > 0} {
        error "pin_access: violations in $out/$report"
    }
}
