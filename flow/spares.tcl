# =============================================================================
# spares.tcl : spare cell clusters for metal-only ECOs
# =============================================================================
# Runs after global placement and ahead of scan stitching, so that the spare
# flops on clk and s_axil_aclk join the chains of their domain. Spare flops
# on tck are plain flops like the TAP's own and stay out of scan. Gates and
# ties are dont_touch from here on. The flops stay free for the tree builder
# and are set dont_touch after it (post_cts.tcl).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set work $::env(RESULTS_DIR)

# Kit of one cluster
set kit {
    nand2    sg13g2_nand2_2       {A B}
    nor2     sg13g2_nor2_2        {A B}
    inv      sg13g2_inv_2         {A}
    aoi21    sg13g2_a21oi_2       {A1 A2 B1}
    oai21    sg13g2_o21ai_1       {A1 A2 B1}
    mux2     sg13g2_mux2_2        {A0 A1 S}
    xnor2    sg13g2_xnor2_1       {A B}
    buf      sg13g2_buf_4         {A}
    dly      sg13g2_dlygate4sd3_1 {A}
    dff      sg13g2_sdfrbpq_1     {D}
}

set kit_types [lmap {type master pins} $kit {set type}]

# Flops on the other trees
set other_flops {
    dff_aclk sg13g2_sdfrbpq_1     {D}
    dff_tck  sg13g2_dfrbpq_1      {D}
}

# Cells beyond the kits
# The register file's cluster holds an 8-bit field that firmware writes (8
# s_axil_aclk flops, 16 MUX2 for the write enables and the read data, the
# decode from the kits) and a read-only byte on the core side. The TAP's
# holds a data register bit and its update stage, with their capture.
set extra_cells {
    regs {dff 4 dff_aclk 8 mux2 14}
    tap  {dff_tck 2 mux2 2}
}
set tie_fanout 8

# Clock tree of a flop
# Unlike clock_domain, the trace goes on through inverters, because a flop
# on the inverted clock of a tree counts as a flop of that tree for the
# spare check (the TAP's tdo stage).
proc ::spare_tree {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[lsort -unique [lmap bterm [$net getBTerms] {$bterm getName}]] ne "tck"} {
                error "spares.tcl: [$inst getName] is clocked from no tree"
            }
            return tck
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match u_aclk_mux.* [$cell getName]]} {
            return aclk
        } elseif {[string match u_clk_mux.* [$cell getName]]} {
            return clk
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set iterm [$cell findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set iterm [$cell findITerm A]
        } else {
            error "spares.tcl: [$inst getName] has a clock through [$cell getName] ($master)"
        }
    }
    error "spares.tcl: clock of [$inst getName] not traced"
}

# Planner input
# With SPARE_TREE_REACH (um) set, the planner also places spare flops on
# the s_axil_aclk and tck trees within that reach of every flop on them.
set tree_reach [expr {[info exists ::env(SPARE_TREE_REACH)] ? $::env(SPARE_TREE_REACH) : ""}]
set channel [open $work/spare_sites.in w]
set core [$block getCoreArea]
puts $channel "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
set halo [expr {10 * $dbu}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $channel "blocked [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
# Detailed placement keeps other cells out of a placement region, and a
# cluster planned in one was pushed out by up to 46 um.
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $channel "blocked [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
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
        if {$tree_reach ne ""} {
            set tree [spare_tree $inst]
            if {$tree ne "clk"} {
                puts $channel "tree $tree $x $y"
            }
        }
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
set planner [list python3 $::env(WEARDEC_ROOT)/scripts/spare_sites.py $work/spare_sites.in $work/spare_sites.txt]
if {$tree_reach ne ""} {
    lappend planner --tree-reach $tree_reach
}
puts [exec {*}$planner]
set sites {}
set channel [open $work/spare_sites.txt]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] >= 4 && ![string match #* $line]} {
        lappend sites $line
    }
}
close $channel

# Clock nets and scan enable
# Each spare flop hangs where the flops of its domain hang: below the test
# clock multiplexers for clk and s_axil_aclk, and on the tck pin's own net
# for the TAP, whose rising-edge flops it clocks.
set clock_nets [dict create \
    dff      [[[$block findInst u_clk_mux.u_cell] findITerm X] getNet] \
    dff_aclk [[[$block findInst u_aclk_mux.u_cell] findITerm X] getNet] \
    dff_tck  [[$block findBTerm tck] getNet]]
set flop_domains {dff clk dff_aclk aclk dff_tck tck}
set scan_enable ""
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm SCE] getNet]
        break
    }
}
if {"NULL" in [dict values $clock_nets] || $scan_enable eq ""} {
    error "spares.tcl: no clock net for [dict keys $clock_nets] or no scan enable net"
}
source [file join [file dirname [info script]] scan_domain.tcl]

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
set flops [dict create dff 0 dff_aclk 0 dff_tck 0]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set tie_width [[$db findMaster sg13g2_tielo] getWidth]
foreach site $sites {
    lassign $site cluster kits x_um y_um

    # Cells of the cluster
    set cells {}
    set extra [expr {[dict exists $extra_cells $cluster] ? [dict get $extra_cells $cluster] : {}}]
    foreach {type number} [lrange $site 4 end] {
        dict incr extra $type $number
    }
    foreach {type master pins} [concat $kit $other_flops] {
        set number [expr {$type in $kit_types ? $kits : 0}]
        if {[dict exists $extra $type]} {
            incr number [dict get $extra $type]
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
    set y_start [expr {[$core yMin] + (round(($y_um * $dbu - [$core yMin]) / $row_height) - $rows / 2) * $row_height}]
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
        if {[dict exists $clock_nets $type]} {
            lappend high [$inst findITerm RESET_B]
            [$inst findITerm CLK] connect [dict get $clock_nets $type]
            if {$type ne "dff_tck"} {
                [$inst findITerm SCE] connect $scan_enable
            }
            if {[clock_domain $inst] ne [dict get $flop_domains $type]} {
                error "spares.tcl: [$inst getName] is clocked in domain [clock_domain $inst]"
            }
            dict incr flops $type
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
puts "spares.tcl: spare flops on clk [dict get $flops dff], s_axil_aclk [dict get $flops dff_aclk], tck [dict get $flops dff_tck]"
