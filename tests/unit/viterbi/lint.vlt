`verilator_config
// kit cell models, read only for the clock gate
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
