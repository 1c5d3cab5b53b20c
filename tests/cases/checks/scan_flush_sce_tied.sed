# Test enable of the first scan flop tied low: its chain must not flush
0,/\.SCE([^)]*)/s//.SCE(1'b0)/
