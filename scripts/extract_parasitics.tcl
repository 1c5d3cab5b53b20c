# =============================================================================
# extract_parasitics.tcl : one corner's parasitics of the routed layout
# =============================================================================
# DEF=final.def CORNER=slow SPEF=weardec_slow.spef openroad -exit scripts/extract_parasitics.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {2P_512x32 1P_256x64 2P_256x32 2P_512x16} {
    read_lef $sram/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
}
read_def $::env(DEF)

# RC of each corner
# The platform's OpenRCX rules are the flow's only calibrated set and give the
# typical corner. The slow corner takes 12% more and the fast corner 12% less
# wire capacitance, at the same resistance, as sign-off extracts them. Via
# resistance is the technology LEF's. The kit's own min, nom and max rule sets
# lie about 11% apart in capacitance, but their nominal set gives 2.5 times
# the platform's capacitance on this layout and the kit's configuration leaves
# them unused, so they are not read.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(CORNER)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $::env(SPEF)
