# Applied to rtl/weardec_mbist_collar.v: the fail count stops at 254
s/fail_count != 8'd255/fail_count != 8'd254/
