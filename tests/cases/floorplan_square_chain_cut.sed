# floorplan_square_chain_cut.sed : opens a chain ahead of a flop, so check_floorplan must fail
s/ ( u_input\.phr_soft1\\\[2\\\]\$_DFFE_PP_ SCD )//
