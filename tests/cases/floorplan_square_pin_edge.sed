# floorplan_square_pin_edge.sed : moves sym_valid to the east edge, so check_floorplan must fail
/^ *- sym_valid + NET sym_valid /,/;$/s/FIXED ( 360 /FIXED ( 1778640 /
