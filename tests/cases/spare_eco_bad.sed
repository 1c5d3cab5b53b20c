# spare_eco_bad.sed : takes one unused spare input off its tie, so spare_check must fail
/^    - spare_c10_lo_0 /s/ ( spare_c10_nand2_0 A )//
