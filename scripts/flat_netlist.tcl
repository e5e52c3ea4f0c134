# ---------------------------------------------------------------------------
# flat_netlist.tcl : logic netlist of a routed database
# ---------------------------------------------------------------------------

read_db $::env(FLAT_DB)
write_verilog -remove_cells $::env(FLAT_PHYSICAL_CELLS) $::env(FLAT_NETLIST).tmp

# Input ports whose own net has another name. The netlist names each port's
# net after the port, so such a port comes out joined to whatever net holds
# its name (the output of its port buffer), and the timer must move it back.
set channel [open $::env(FLAT_PORT_NETS).tmp w]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getName] ne [$bterm getName]} {
    puts $channel "[$bterm getName] [$net getName]"
  }
}
close $channel

file rename -force $::env(FLAT_PORT_NETS).tmp $::env(FLAT_PORT_NETS)
file rename -force $::env(FLAT_NETLIST).tmp $::env(FLAT_NETLIST)
