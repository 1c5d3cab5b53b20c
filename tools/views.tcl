# =============================================================================
# views.tcl : timing model, abstract and netlists of the routed block
# =============================================================================
# ODB=6_final.odb VIEWS=dir CORNER=slow laypnr -exit -no_init tools/views.tcl
# One corner per session, because a session with several corners gives the
# fast view the slow clock-to-output. The model is written from the views'
# own functional SDC and the corner's SPEF.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(VIEWS)
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {2P_512x32 1P_256x64 2P_256x32 2P_512x16} {
    read_liberty $sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_$sram_corner.lib
}
read_db $::env(ODB)

read_sdc $views/weardec_func.sdc
read_spef $views/weardec_$corner.spef

write_timing_model -library_name weardec_$corner -cell_name weardec $views/weardec_$corner.lib

# Abstract and netlists, once
if {$corner eq "slow"} {
    # Every layer that holds a shape is obstructed over the whole block,
    # pins included. The openings around the pins are cut afterwards.
    write_abstract_lef -bloat_occupied_layers $views/work/weardec_full.lef

    # The timing netlist keeps every cell with a signal pin, antenna diodes
    # too, so that it matches the SPEF. The LVS copy adds the supply ports and
    # the decap cells, and leaves out only the kit's fillers, which hold no
    # device.
    set no_signal {}
    set fillers {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals [lmap pin [$master getMTerms] {
                if {[$pin getSigType] in {POWER GROUND}} { continue } else { set pin }
            }]
            if {![llength $signals]} {
                lappend no_signal [$master getName]
            }
            if {[string match sg13g2_fill_* [$master getName]]} {
                lappend fillers [$master getName]
            }
        }
    }
    write_verilog -remove_cells $no_signal $views/weardec.v
    write_verilog -include_pwr_gnd -remove_cells $fillers $views/weardec_pg.v
}
