# =============================================================================
# write_def.tcl : layout database to DEF
# =============================================================================
# ODB=in.odb DEF=out.def laypnr -exit tools/write_def.tcl

read_db $::env(ODB)
write_def $::env(DEF)
