# region_controller_bad.sed : moves TAP state flop 0 to the north-east, beyond its anchor's bound
/^ *- u_tap\.state\\\[0\\\][^ ]* / s/PLACED ( [0-9]* [0-9]* )/PLACED ( 1500000 1500000 )/
