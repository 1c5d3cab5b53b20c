# spare_own_tree_bad.sed : moves every tck spare flop to the north-east corner, so the own-tree reach must fail
/- spare_[a-z0-9]*_dff_tck_[0-9]* / s/PLACED ( [0-9]* [0-9]* )/PLACED ( 1740000 1740000 )/
