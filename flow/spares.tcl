# =============================================================================
# spares.tcl : spare cell clusters for metal-only ECOs
# =============================================================================
# Runs after global placement and ahead of scan stitching, so that the spare
# flops join the chains. Gates and ties are dont_touch from here on. The
# flops stay free for the tree builder and are set dont_touch after it
# (post_cts.tcl).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set work $::env(RESULTS_DIR)

# Kit of one cluster
set kit {
    nand2 sg13g2_nand2_2       1 {A B}
    nor2  sg13g2_nor2_2        1 {A B}
    inv   sg13g2_inv_2         1 {A}
    aoi21 sg13g2_a21oi_2       1 {A1 A2 B1}
    oai21 sg13g2_o21ai_1       1 {A1 A2 B1}
    mux2  sg13g2_mux2_2        1 {A0 A1 S}
    xnor2 sg13g2_xnor2_1       1 {A B}
    buf   sg13g2_buf_4         1 {A}
    dly   sg13g2_dlygate4sd3_1 1 {A}
    dff   sg13g2_sdfrbpq_1     1 {D}
}
set extra_flops [dict create regs 6]
set tie_fanout 8

# Planner input
set channel [open $work/spare_sites.in w]
set core [$block getCoreArea]
puts $channel "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
set halo [expr {10 * $dbu}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $channel "blocked [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
set unit_patterns {regs u_regs.* header u_header.* output u_output.* mbist u_mbist.* tap u_tap.*}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $channel "blocked [expr {([$box xMin] - $halo) / double($dbu)}] [expr {([$box yMin] - $halo) / double($dbu)}] [expr {([$box xMax] + $halo) / double($dbu)}] [expr {([$box yMax] + $halo) / double($dbu)}]"
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[string match sg13g2_*df* [$master getName]]} {
        puts $channel "flop $x $y"
    }
    set name [$inst getName]
    foreach {unit pattern} $unit_patterns {
        if {[string match $pattern $name] && ![string match u_mbist.u_*_collar.* $name]} {
            puts $channel "unit $unit $x $y"
        }
    }
}
close $channel

# Cluster sites
exec python3 $::env(WEARDEC_ROOT)/scripts/spare_sites.py $work/spare_sites.in $work/spare_sites.txt
set sites {}
set channel [open $work/spare_sites.txt]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 4 && ![string match #* $line]} {
        lappend sites $line
    }
}
close $channel

# Clock, scan enable
set clock_net [[[$block findInst u_clk_mux.u_cell] findITerm X] getNet]
set scan_enable ""
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm SCE] getNet]
        break
    }
}
if {$clock_net eq "NULL" || $scan_enable eq ""} {
    error "spares.tcl: no core clock or scan enable net"
}

# Tie cell on a new net, placed at the cluster
proc ::spare_tie {cluster level index x y} {
    set block [ord::get_db_block]
    set short [dict get {sg13g2_tielo lo sg13g2_tiehi hi} $level]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $level] "spare_${cluster}_tie${short}_$index"]
    set net [odb::dbNet_create $block "spare_${cluster}_${short}_$index"]
    [$inst findITerm [expr {$level eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}

set total 0
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set tie_width [[$db findMaster sg13g2_tielo] getWidth]
foreach site $sites {
    lassign $site cluster kits x_um y_um

    # Cells of the cluster
    set cells {}
    foreach {type master count pins} $kit {
        set number [expr {$count * $kits}]
        if {$type eq "dff" && [dict exists $extra_flops $cluster]} {
            incr number [dict get $extra_flops $cluster]
        }
        for {set index 0} {$index < $number} {incr index} {
            lappend cells [list $type $master $index $pins]
        }
    }

    # Rows of about five cells around the site
    set rows [expr {max(3, ([llength $cells] + 8) / 5)}]
    set width [expr {8 * $tie_width}]
    foreach cell $cells {
        incr width [[$db findMaster [lindex $cell 1]] getWidth]
    }
    set row_width [expr {$width / $rows}]
    set x_start [expr {[$core xMin] + round(($x_um * $dbu - $row_width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set y_start [expr {[$core yMin] + (round(($y_um * $dbu - [$core yMin]) / $row_height) - 1) * $row_height}]
    set x $x_start
    set row 0
    set low {}
    set high {}
    set gates {}
    set nets {}
    foreach cell $cells {
        lassign $cell type master index pins
        set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${cluster}_${type}_$index"]
        if {$x - $x_start > $row_width} {
            set x $x_start
            incr row
        }
        $inst setLocation $x [expr {$y_start + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        foreach pin $pins {
            lappend low [$inst findITerm $pin]
        }
        if {$type eq "dff"} {
            lappend high [$inst findITerm RESET_B]
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SCE] connect $scan_enable
        } else {
            lappend gates $inst
        }
        incr total
    }

    # Ties of eight loads at most
    foreach level {sg13g2_tielo sg13g2_tiehi} pins [list $low $high] {
        for {set start 0} {$start < [llength $pins]} {incr start $tie_fanout} {
            if {$x - $x_start > $row_width} {
                set x $x_start
                incr row
            }
            set net [spare_tie $cluster $level [expr {$start / $tie_fanout}] $x [expr {$y_start + $row * $row_height}]]
            incr x $tie_width
            foreach iterm [lrange $pins $start [expr {$start + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend gates [[$net getFirstOutput] getInst]
            lappend nets $net
            incr total
        }
    }
    foreach inst $gates {
        $inst setDoNotTouch 1
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
}
global_connect
puts "spares.tcl: [llength $sites] clusters, $total spare cells with their ties"
