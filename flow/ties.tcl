# =============================================================================
# ties.tcl : shared tie cells on SRAM pins
# =============================================================================
# The floorplan gives every constant input its own tie cell. The SRAMs hold
# about 120 constant pins each (BIST, bit mask and unused port-B pins), all
# on their pin edge, so neighbouring pins of one level share a tie: runs of
# up to eight pins, the library's fanout limit, within 80 um, so that no pin
# is more than about 40 um of wire from its tie. Ties that also serve
# standard cells are left as they are. Repair gives every pin of a block a
# tie of its own again, so the shared ties and their nets are set
# dont_touch.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout 8
set tie_span [expr {80 * $dbu}]

set kept 0
set removed 0
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {

    # Constant pins of this macro by level
    set pins [dict create sg13g2_tiehi {} sg13g2_tielo {}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set tie [$driver getInst]
        set level [[$tie getMaster] getName]
        if {![dict exists $pins $level]} {
            continue
        }
        set owners {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend owners [[$load getInst] getName]
            }
        }
        if {[llength [lsort -unique $owners]] != 1} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        dict lappend pins $level [list $x $y $iterm $tie]
    }

    # Runs along the pin edge
    dict for {level entries} $pins {
        set groups {}
        set group {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
            if {[llength $group] == $tie_fanout
                    || ([llength $group] && [lindex $entry 0] - [lindex $group 0 0] > $tie_span)} {
                lappend groups $group
                set group {}
            }
            lappend group $entry
        }
        if {[llength $group]} {
            lappend groups $group
        }

        # Middle tie of each run serves the run
        foreach group $groups {
            set keeper [lindex $group [expr {[llength $group] / 2}]]
            set net [[lindex $keeper 2] getNet]
            foreach entry $group {
                lassign $entry x y iterm tie
                if {$tie eq [lindex $keeper 3]} {
                    continue
                }
                set old [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
                incr removed
            }
            [lindex $keeper 3] setDoNotTouch 1
            $net setDoNotTouch 1
            incr kept
        }
    }
}
puts "ties.tcl: $kept ties serve SRAM pins, $removed removed"
