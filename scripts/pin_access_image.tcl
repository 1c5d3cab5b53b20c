# =============================================================================
# pin_access_image.tcl : picture of the pin access top
# =============================================================================
# LEF=weardec.lef DEF=pin_access.def IMAGE=out.png AREA="x0 y0 x1 y1"
#     QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit scripts/pin_access_image.tcl
# The display controls take effect only with -gui. OBSTRUCTIONS=1 also draws
# the block's obstructions, with their cut-outs around the pins.

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(LEF)
read_def $::env(DEF)

# Layers, nets and the block with its name
set obstructions [expr {[info exists ::env(OBSTRUCTIONS)] && $::env(OBSTRUCTIONS)}]
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/blockages" visible $obstructions
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $::env(AREA) -width 1600 $::env(IMAGE)
