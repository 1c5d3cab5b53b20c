# =============================================================================
# idle_power.tcl : power of an idle block from the views
# =============================================================================
# VIEWS=dir [CORNER=typ] openroad -exit scripts/idle_power.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(VIEWS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "typ"}]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {2P_512x32 1P_256x64 2P_256x32 2P_512x16} {
    read_lef $sram/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
    read_liberty $sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_$sram_corner.lib
}
read_verilog $views/weardec.v
link_design weardec
read_sdc $views/weardec_func.sdc
read_spef $views/weardec_$corner.spef

# Activity
# Only the three clocks toggle, tck included. Every other input is static,
# with the resets released and test_mode and scan_en low by the SDC's case
# analysis. Vectorless propagation passes each clock through its clock gate,
# so the gates count as open.
set_power_activity -input -activity 0 -duty 0
set_power_activity -input_ports [get_ports {rst_n s_axil_aresetn trst_n}] -activity 0 -duty 1

puts "idle_power: views $views, corner $cell_corner"
report_parasitic_annotation
report_power -digits 4
