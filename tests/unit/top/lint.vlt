`verilator_config
// The core reset also clears BIST_EN synchronously, two cycles after the
// asynchronous clear of BIST_MEN, so BIST_EN never moves next to an access.
lint_off -rule SYNCASYNCNET -file "*/weardec.v" -match "*core_rst_n*"

// trst_n resets the TAP directly and reaches the clk domain only through a
// two-flop synchronizer in the memory BIST.
lint_off -rule SYNCASYNCNET -file "*/weardec.v" -match "*trst_n*"
