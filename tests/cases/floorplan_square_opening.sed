# floorplan_square_opening.sed : puts a TAP flop in the row 4 opening, so check_floorplan must fail
s/^\( *- u_tap\.state\\\[0\\\]\$_DFF_PN1_ sg13g2_dfrbpq_1 + PLACED ( \)[0-9]* [0-9]*\( ) [A-Z]* [^;]*;\)/\1850080 400680\2/
