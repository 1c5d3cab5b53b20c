# =============================================================================
# report_timing.tcl : placed or routed timing of one mode and corner
# =============================================================================
# DEF=placed.def MODE=func CORNER=slow [TREE=1] [SPEF=x.spef] openroad -exit scripts/report_timing.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {2P_512x32 1P_256x64 2P_256x32 2P_512x16} {
    read_lef $sram/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
    read_liberty $sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_$sram_corner.lib
}
read_def $::env(DEF)

# Clocks stay ideal until the tree is built.
set ::clock_tree_built [expr {[info exists ::env(TREE)] || [info exists ::env(SPEF)]}]
read_sdc $root/constraints/weardec_$::env(MODE).sdc
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3

# Slew, capacitance and fanout limits
report_check_types -max_slew -max_capacitance -max_fanout -violators
