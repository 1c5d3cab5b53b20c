# floorplan_square_row.sed : runs a row through the row 4 opening, so check_floorplan must fail
s/^ROW ROW_130_2_east CoreSite 899520 502740 N DO 1801 /ROW ROW_130_2_east CoreSite 828960 502740 N DO 1948 /
