# ---------------------------------------------------------------------------
# flat_netlist.tcl : logic netlist of a routed database
# ---------------------------------------------------------------------------

read_db $::env(FLAT_DB)
write_verilog -remove_cells $::env(FLAT_PHYSICAL_CELLS) $::env(FLAT_NETLIST).tmp

file rename -force $::env(FLAT_NETLIST).tmp $::env(FLAT_NETLIST)
