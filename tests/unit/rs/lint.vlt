`verilator_config
// only bits 6:0 of a ring word are used
lint_off -rule UNUSEDSIGNAL -file "*/weardec_rs.v" -match "*cw?_b_dout*"
// kit cell models
lint_off -file "*/sg13g2_stdcell/verilog/*"
