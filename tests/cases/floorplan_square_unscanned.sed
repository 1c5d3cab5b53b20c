# floorplan_square_unscanned.sed : turns a clk flop back into a flop without scan, so check_floorplan must fail
s/^\( *- u_header\.syndrome\\\[2\\\]\$_DFFE_PP_ sg13g2_\)sdfrbpq_\([12]\) /\1dfrbpq_\2 /
s/ ( u_header\.syndrome\\\[2\\\]\$_DFFE_PP_ SC[DE] )//g
