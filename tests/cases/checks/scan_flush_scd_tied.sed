# Scan input of the first scan flop tied low: its chain is broken
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
