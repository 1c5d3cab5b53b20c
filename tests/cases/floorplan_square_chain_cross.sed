# floorplan_square_chain_cross.sed : swaps the scan inputs of a clk and an s_axil_aclk flop, so check_floorplan must fail
s/ ( u_header\.decoded\\\[7\\\]\$_DFFE_PP_ SCD )/ ( swapped SCD )/
s/ ( u_regs\.u_axil\.s_axil_bvalid\$_DFFE_PN0P_ SCD )/ ( u_header.decoded\\[7\\]$_DFFE_PP_ SCD )/
s/ ( swapped SCD )/ ( u_regs.u_axil.s_axil_bvalid$_DFFE_PN0P_ SCD )/
