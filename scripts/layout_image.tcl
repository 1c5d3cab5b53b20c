# =============================================================================
# layout_image.tcl : small layout picture from a DEF
# =============================================================================
# DEF=placed.def IMAGE=out.png openroad -exit scripts/layout_image.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/RM_IHPSG13_{2P_512x32,1P_256x64,2P_256x32,2P_512x16}_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
save_image -resolution 3.5 $::env(IMAGE)
