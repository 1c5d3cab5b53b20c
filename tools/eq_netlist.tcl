# =============================================================================
# eq_netlist.tcl : netlist of a layout for the equivalence check
# =============================================================================
# ODB=in.odb NETLIST=out.v laypnr -exit tools/eq_netlist.tcl
# The scan outputs are taken off, as they are off the reference: the RTL
# ties them low and the layout stitches them.

read_db $::env(ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(NETLIST)
