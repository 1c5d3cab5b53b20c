# =============================================================================
# scan_swap.tcl : swap flip-flops for scan flip-flops
# =============================================================================
# Runs after the floorplan and before the power grid, because a master swap
# crashes once the grid exists. The flops keep their names and connections,
# and scan_en drives every test enable. Stitching follows global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
source [file join [file dirname [info script]] scan_domain.tcl]

# The TAP is the test controller and keeps plain flops, as does every flop
# that tck clocks straight from its pin, on either edge.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_masters $master_name]} {
        continue
    }
    set name [$inst getName]
    if {[string match u_tap.* $name] || [clock_domain $inst] ni {clk aclk}} {
        incr kept
        continue
    }

    # New instance beside the old one, same pins plus SCD and SCE
    set scan_master [$db findMaster [dict get $scan_masters $master_name]]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "scan_swap.tcl: $swapped flops swapped, $kept TAP flops kept"
