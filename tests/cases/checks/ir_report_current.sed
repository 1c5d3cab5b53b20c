# Applied to ir/VDD.current.csv: 1 mA in every Metal1 segment of VDD
s/^\(Metal1,[^,]*,[^,]*,Metal1,[^,]*,[^,]*\),.*/\1,1.000e-03/
