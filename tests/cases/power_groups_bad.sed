# power_groups_bad.sed : puts a 1 before the decimal point of power_mw (56.22 becomes 561.22)
s/^\( *"power_mw": \)\([0-9][0-9]*\)\./\1\21./
