# clock_balance_bad.sed : s_axil_aclk mean insertion 0.25 ns ahead of clk at the slow corner
s/^\(BALANCE slow .* at registers *\)-\{0,1\}[0-9.]*$/\1-0.250/
