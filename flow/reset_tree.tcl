# =============================================================================
# reset_tree.tcl : planned buffer trees on the reset nets
# =============================================================================
# Fanout repair splits a reset net of some 1,900 loads unevenly, with fewer
# than four loads a buffer. Each net whose loads are mostly reset pins gets
# a tree instead. The loads are cut into groups of eight, the library's
# fanout limit, by recursive bisection along the longer side. Each group
# gets a buffer at its centre, and the buffers are grouped the same way
# until eight or fewer remain on the driver. Repair then sizes the cells.

set block [ord::get_db_block]
set db [ord::get_db]
set tree_fanout 8
set leaf_master [$db findMaster sg13g2_buf_2]
set node_master [$db findMaster sg13g2_buf_4]

# Groups of at most tree_fanout, all full but one
proc ::tree_groups {items fanout} {
    set count [llength $items]
    if {$count <= $fanout} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
    set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set cut [expr {$groups / 2 * $fanout}]
    concat [::tree_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
           [::tree_groups [lrange $sorted $cut end] $fanout]
}

# Reset nets
set reset_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set loads 0
    set resets 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                incr resets
            }
        }
    }
    if {$loads > $tree_fanout && $resets >= 0.9 * $loads} {
        lappend reset_nets $net
    }
}

# Trees, leaves first
set serial 0
foreach net $reset_nets {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            lappend items [list $x $y $iterm]
        }
    }
    set loads [llength $items]
    set level 0
    set buffers 0
    while {[llength $items] > $tree_fanout} {
        set master [expr {$level == 0 ? $leaf_master : $node_master}]
        set next {}
        foreach group [::tree_groups $items $tree_fanout] {
            set x 0
            set y 0
            foreach item $group {
                incr x [lindex $item 0]
                incr y [lindex $item 1]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            set buffer [odb::dbInst_create $block $master reset_tree_$serial]
            set branch [odb::dbNet_create $block reset_tree_net_$serial]
            incr serial
            incr buffers
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $branch
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $branch
            }
            set input [$buffer findITerm A]
            $input connect $net
            lappend next [list $x $y $input]
        }
        set items $next
        incr level
    }
    puts "reset_tree.tcl: [$net getName] $loads loads, $buffers buffers in $level levels"
}

# Supplies of the new buffers
global_connect
