# =============================================================================
# eco_paths.tcl : worst paths through the ECO cells
# =============================================================================
# DEF=final.def SPEF=x.spef MODE=func CORNER=slow PREFIX=eco1_ openroad -exit scripts/eco_paths.tcl
# CELLS=list.txt in place of PREFIX names the cells one to a line.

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

set ::clock_tree_built 1
read_sdc $root/constraints/weardec_$::env(MODE).sdc
read_spef $::env(SPEF)

# Derates as in sign-off
set_timing_derate -early 0.95
set_timing_derate -late 1.05

if {[info exists ::env(CELLS)]} {
    set file [open $::env(CELLS)]
    set cells [get_cells [split [string trim [read $file]]]]
    close $file
} else {
    set cells [get_cells $::env(PREFIX)*]
}
puts "eco_paths: [llength $cells] cells"
report_worst_slack -max
report_worst_slack -min
report_checks -through $cells -path_delay max -format end -group_path_count 5
report_checks -through $cells -path_delay min -format end -group_path_count 5
report_checks -through $cells -path_delay max -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
