# Applied to rtl/weardec_regs_axil.v: s_axil_bvalid loses its reset
0,/s_axil_bvalid <= 1'b0;/{//d}
