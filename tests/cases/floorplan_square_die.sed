# floorplan_square_die.sed : makes the die 21 um taller than wide, so check_floorplan must fail
s/^DIEAREA ( 0 0 ) ( 1779000 1779000 ) ;/DIEAREA ( 0 0 ) ( 1779000 1800000 ) ;/
