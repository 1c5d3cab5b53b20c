# =============================================================================
# eco_image.tcl : picture of the ECO cells in their layout
# =============================================================================
# DEF=final.def PREFIX=eco1_ IMAGE=out.png openroad -exit scripts/eco_image.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/RM_IHPSG13_{2P_512x32,1P_256x64,2P_256x32,2P_512x16}_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Area around the patch
set cells {}
foreach inst [$block getInsts] {
    if {[string match "$::env(PREFIX)*" [$inst getName]]} {
        lappend cells $inst
    }
}
if {[llength $cells] == 0} {
    error "eco_image.tcl: no cell named $::env(PREFIX)*"
}
set box [[lindex $cells 0] getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set units [$block getDbUnitsPerMicron]
set margin [expr {10 * $units}]
set area [list [expr {double($x0 - $margin) / $units}] [expr {double($y0 - $margin) / $units}] \
              [expr {double($x1 + $margin) / $units}] [expr {double($y1 + $margin) / $units}]]
puts "eco_image: [llength $cells] cells within $area um"

# Patch cells and their nets highlighted
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name "$::env(PREFIX)cell_.*" -highlight 0
select -type Net -name "$::env(PREFIX)net_.*" -highlight 1
save_image -area $area -width 1600 $::env(IMAGE)
