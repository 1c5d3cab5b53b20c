# =============================================================================
# release_1_4.map : release 1.4 change on the spares of final-15
# =============================================================================
# Nets are those of final-15's routed netlist. No net of it holds the
# all-ones state of a counter, so each is built from the widest partial
# terms that the counters' saturation logic already has:
#   _13306_  NAND of FCS_FAILS 15:1
#   _13397_  AND of PHR_ERRORS 3:1 and 15:12      _13465_  NAND of PHR_ERRORS 15:3
#   _13529_  AND of RS_FAILS 1:0                  _13520_  AND of RS_FAILS 3:1 and 15:12
#   _13532_  NAND of RS_FAILS 15:3

# COUNT_LIMIT next state
# limit_next = PHR_ERRORS full, or RS_FAILS or FCS_FAILS full (limit_low_n
# low), in six cells of the register file's kits.
gate  limit_phr_n    nand2  A=u_regs.u_core.phr_errors[0]  B=_13397_
gate  limit_rs_n     nand2  A=_13529_  B=_13520_
gate  limit_rs       nor2   A=limit_rs_n  B=_13532_
gate  fcs_high       inv    A=_13306_
gate  limit_low_n    aoi21  A1=u_regs.u_core.fcs_fails[0]  A2=fcs_high  B1=limit_rs
gate  limit_next     oai21  A1=limit_phr_n  A2=_13465_  B1=limit_low_n

# COUNT_LIMIT register
# A spare flip-flop of the register file's cluster, on the clk tree, reset
# by the nearest branch of the core reset tree that STATUS bits 1:0 hang on.
flop  count_limit    dff    D=limit_next  RESET_B=reset:u_regs.u_core.status[0]$_DFF_PN0_  pair=u_regs.u_core.status[2]$_DFF_PN0_

# STATUS read, bit 2
# net15075 is bit 2 of the read multiplexer and _13062_ the STATUS address
# decode. The old value of bit 2 is 0 at STATUS, so the mux replaces it.
gate  status_read_2  mux2   A0=net15075  A1=count_limit  S=_13062_
pin   _49680_  A1  status_read_2

# ID 0x57440002
# _13069_ is the inverted ID read strobe. Tying its input of the bit 0
# term high drops ID bit 0, and ANDing it into a bit 1 term adds bit 1.
pin   _49633_  B  1
gate  id_read_1      mux2   A0=0  A1=_13093_  S=_13069_
pin   _49667_  A  id_read_1

# IDCODE 0x25744001
# net10676 is the capture of IDCODE in Capture-DR. Bit 28 then loads 0
# and bit 29 loads 1.
gate  idcode_28      mux2   A0=_06558_  A1=0  S=net10676
pin   u_tap.data_shift[28]$_DFFE_PN0P_  D  idcode_28
gate  idcode_29      mux2   A0=_06565_  A1=1  S=net10676
pin   u_tap.data_shift[29]$_DFFE_PN0P_  D  idcode_29
