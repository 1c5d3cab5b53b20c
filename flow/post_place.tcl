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

# Units beside their pins
# An outline can move the flops of a unit into a box after global
# placement, keeping their arrangement. Placement repair and detailed
# placement then work from there.
apply {{} {
    if {![dict exists $::fp moves]} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach move [dict get $::fp moves] {
        lassign $move pattern x0 y0 x1 y1
        set insts {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                lappend insts $inst
            }
        }
        set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
        set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
        set left [tcl::mathfunc::min {*}$xs]
        set bottom [tcl::mathfunc::min {*}$ys]
        set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left)}]
        set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
        foreach inst $insts {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {round(($x0 + ($x1 - $x0) * ($x - $left) / double($width)) * $dbu)}] \
                [expr {round(($y0 + ($y1 - $y0) * ($y - $bottom) / double($height)) * $dbu)}]
        }
        puts "post_place.tcl: [llength $insts] cells of $pattern moved into $x0 $y0 $x1 $y1"
    }
}}

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
