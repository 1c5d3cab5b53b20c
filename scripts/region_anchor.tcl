# =============================================================================
# region_anchor.tcl : region cells within reach of their anchor
# =============================================================================

# Mean of the centres of the named ports' pin shapes, or of the cells that
# match the patterns, in microns
proc ::anchor_point {block spec} {
    set dbu [$block getDbUnitsPerMicron]
    set kind [lindex $spec 0]
    set boxes {}
    foreach name [lrange $spec 1 end] {
        set found {}
        if {$kind eq "pins"} {
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL"} {
                foreach bpin [$bterm getBPins] {
                    lappend found {*}[$bpin getBoxes]
                }
            }
        } elseif {$kind eq "cells"} {
            foreach inst [$block getInsts] {
                if {[string match $name [$inst getName]]} {
                    lappend found [$inst getBBox]
                }
            }
        } else {
            error "anchor kind $kind is neither pins nor cells"
        }
        if {![llength $found]} {
            error "$kind $name matches nothing"
        }
        lappend boxes {*}$found
    }
    set x 0.0
    set y 0.0
    foreach box $boxes {
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $boxes]
    list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}] $count
}

# One result a region: the cells that match its patterns against the
# Manhattan bound from its anchor
proc ::check_region_anchors {block outline} {
    set dbu [$block getDbUnitsPerMicron]
    set patterns [dict create]
    if {[dict exists $outline regions]} {
        foreach region [dict get $outline regions] {
            dict set patterns [lindex $region 0] [lindex $region 2]
        }
    }

    foreach anchor [dict get $outline anchors] {
        lassign $anchor name spec bound
        set label "region_anchor $name"
        if {![dict exists $patterns $name]} {
            result $label 0 "no region $name in the outline"
            continue
        }
        if {[catch {anchor_point $block $spec} point]} {
            result $label 0 "anchor [lindex $spec 0]: $point"
            continue
        }
        lassign $point anchor_x anchor_y

        set count 0
        set beyond 0
        set worst -1.0
        set worst_cell ""
        foreach inst [$block getInsts] {
            set cell_name [$inst getName]
            set member 0
            foreach pattern [dict get $patterns $name] {
                if {[string match $pattern $cell_name]} {
                    set member 1
                    break
                }
            }
            if {!$member} {
                continue
            }
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $anchor_x)
                                + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $anchor_y)}]
            incr count
            if {$distance > $bound} {
                incr beyond
            }
            if {$distance > $worst} {
                set worst $distance
                set worst_cell $cell_name
            }
        }
        if {!$count} {
            result $label 0 "no cell matches [dict get $patterns $name]"
            continue
        }
        result $label [expr {!$beyond}] [format "%d cells, %d beyond %.1f um of (%.1f, %.1f), worst %.1f um %s" \
            $count $beyond $bound $anchor_x $anchor_y $worst $worst_cell]
    }
}
