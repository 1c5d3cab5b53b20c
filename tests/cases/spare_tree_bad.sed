# spare_tree_bad.sed : swaps the names of a clk and an s_axil_aclk spare flop, so spare_check must fail
s/ spare_regs_dff_0 / spare_regs_swapped /g
s/ spare_regs_dff_aclk_0 / spare_regs_dff_0 /g
s/ spare_regs_swapped / spare_regs_dff_aclk_0 /g
