# region_data_bad.sed : moves TAP data shift flop 0 to the south-west, beyond its anchor's bound
/^ *- u_tap\.data_shift\\\[0\\\][^ ]* / s/PLACED ( [0-9]* [0-9]* )/PLACED ( 100000 100000 )/
