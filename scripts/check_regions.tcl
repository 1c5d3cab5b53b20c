# =============================================================================
# check_regions.tcl : region cells near their anchors
# =============================================================================
# DEF=final.def OUTLINE_TCL=flow/outline/square.tcl openroad -exit scripts/check_regions.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {2P_512x32 1P_256x64 2P_256x32 2P_512x16} {
    read_lef $sram/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set failures 0
proc ::result {name ok detail} {
    puts [format "%-5s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

# The outline's script leaves plain variables besides ::fp.
apply {{} { source $::env(OUTLINE_TCL) }}
if {[dict exists $::fp anchors]} {
    source $root/scripts/region_anchor.tcl
    check_region_anchors $block $::fp
} else {
    result region_anchor 0 "no anchors in $::env(OUTLINE_TCL)"
}

puts "check_regions: $failures failed"
if {$failures} {
    exit 1
}
