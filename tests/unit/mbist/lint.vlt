`verilator_config
// Kit cell models are not linted.
lint_off -file "*/sg13g2_stdcell/*"

// BIST_EN has a synchronous clear from the core reset, so that it falls
// one cycle after BIST_MEN on a core reset.
lint_off -rule SYNCASYNCNET -file "*/weardec_mbist.v" -match "*rst_n*"
