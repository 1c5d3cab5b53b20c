# Applied to a layout DEF: the first small leaf buffer of a clock tree becomes a delay cell
0,/^\( *- clkbuf_leaf_[^ ]*\) sg13g2_buf_[12] /s//\1 sg13g2_dlygate4sd3_1 /
