# floorplan_square_rotated.sed : turns SV1 to R90, so check_floorplan must fail
s/^\( *- u_sv1\.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) N ;/\1 W ;/
