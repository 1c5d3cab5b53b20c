# =============================================================================
# views.tcl : abstract LEF and one corner's timing view
# =============================================================================
# ODB=6_final.odb SPEF=6_final.spef CORNER=slow OUT=dir laypnr -exit tools/views.tcl
# One corner per session, because a session with several corners gives the
# fast view the slow clock-to-output. The functional constraints name no
# library, so each corner reads them as they stand.

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {2P_512x32 1P_256x64 2P_256x32 2P_512x16} {
    read_liberty $sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_$sram_corner.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $root/constraints/weardec_func.sdc
source $platform/setRC.tcl
read_spef $::env(SPEF)

# The view carries the tree's latency, not the clock's source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(OUT)/weardec_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/weardec.lef
}
