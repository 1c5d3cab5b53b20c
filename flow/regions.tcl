# =============================================================================
# regions.tcl : placement regions of the outline
# =============================================================================

source $::env(OUTLINE_TCL)
if {[dict exists $::fp regions]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach entry [dict get $::fp regions] {
        lassign $entry name box patterns
        lassign $box x0 y0 x1 y1
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set count 0
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    $region addInst $inst
                    incr count
                    break
                }
            }
        }
        puts "regions.tcl: $count cells in region $name $box"
    }
}
