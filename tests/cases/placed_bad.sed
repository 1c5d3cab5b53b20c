# placed_bad.sed : moves SV0 onto SV1 in its own row, so check_placed must fail
s/^\( *- u_sv0\.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( \)[0-9]*\( [0-9]* ) N ;\)/\1800000\2/
