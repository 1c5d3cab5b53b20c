`verilator_config
// kit cell models behind the clock gate wrapper
lint_off -file "*/sg13g2_stdcell/verilog/*"
