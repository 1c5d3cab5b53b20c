# =============================================================================
# scan_flush.tcl : write a layout's netlist for the scan simulation
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
               RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_lef $sram/$macro.lef
}

if {[string match *.odb $::env(LAYOUT)]} {
    read_db $::env(LAYOUT)
} else {
    read_def $::env(LAYOUT)
}
write_verilog $::env(NETLIST)
