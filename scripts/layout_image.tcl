# =============================================================================
# layout_image.tcl : small layout picture from a DEF
# =============================================================================
# DEF=final.def IMAGE=out.png QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/RM_IHPSG13_{2P_512x32,1P_256x64,2P_256x32,2P_512x16}_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(DEF)
file delete -force $::env(IMAGE)

set drawing {
    # Cells and the TopMetal grid
    # The grid is drawn half transparent (colors are RGBA), so that the
    # placed cells stay visible between and under its straps.
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/TopMetal1" visible true
    gui::set_display_controls "Layers/TopMetal2" visible true
    gui::set_display_controls "Layers/TopMetal1" color "#40c0ff60"
    gui::set_display_controls "Layers/TopMetal2" color "#ff60a060"
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/names" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Blockages/*" visible false

    # Macro labels
    # Instance names are drawn only where they fit, so every SRAM gets a
    # label of its own, u_sv0.u_ram as SV0.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set label [string toupper [string range [lindex [split [$inst getName] .] 0] 2 end]]
        add_label -position [list $x $y] -anchor center -color white -size 16 $label
    }

    # Die and its pins at 3.5 um a pixel
    set die [$block getDieArea]
    set margin 25.0
    set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
        [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]
    set width [expr {round(([$die dx] / $dbu + 2 * $margin) / 3.5)}]
    gui::fit
    save_image -area $area -width $width $::env(IMAGE)
}

# Display controls and labels act in the GUI only, so a batch session draws
# in a GUI of its own that closes once the picture is written.
if {[gui::enabled]} {
    eval $drawing
} else {
    gui::show $drawing false
}

# save_image only warns when it can't write
if {![file exists $::env(IMAGE)]} {
    error "layout_image.tcl: no picture written to $::env(IMAGE)"
}
