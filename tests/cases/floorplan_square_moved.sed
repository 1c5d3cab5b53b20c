# floorplan_square_moved.sed : moves CW1 40 um east, so check_floorplan must fail
s/^\( *- u_cw1\.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( \)899520\( [0-9]* ) FS ;\)/\1939520\2/
