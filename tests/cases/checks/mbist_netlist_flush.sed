# Applied to rtl/weardec_mbist.v: the collars drain for one cycle more
s/FLUSH_CYCLES   = 3'd6;/FLUSH_CYCLES   = 3'd7;/
