# =============================================================================
# synth.tcl : gatesyn synthesis of weardec
# =============================================================================
# gatesyn tools/synth.tcl OUT_DIR SDC_FILE THREADS RTL_FILE..

lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
}
file mkdir $out_dir

set_thread_count $threads

# Libraries, slow corner
# Cells first, since the first file sets the units.
read_liberty -dont_use {sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# Rules
# Registers keep their names and polarity, so that the equivalence and RTL
# checks pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top weardec $rtl_files
link_design weardec
read_sdc -read_dir /opt/signoff $sdc_file

# Layout estimate
# Sign-off times every path with 5% late derates, which the tool's own
# estimate leaves out unless told.
set_layout_estimate -figures {derate 0.05}

# Build
synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/weardec.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# Reports
report_cell_usage -flat
report_design_area
report_checks -path_count 20
report_wns
report_tns
