# ---------------------------------------------------------------------------
# delay_cells_gate_enable.tcl : a delay cell on the D bank gate enable
# ---------------------------------------------------------------------------
# expect: enable-path .* reaches clock gate enable u_slice1\.u_gate_d\.u_cell/ENA
set enable [[$block findInst u_slice1.u_gate_d.u_cell] findITerm ENA]
set enable_net [$enable getNet]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] gate_enable_delay]
set delay_net [odb::dbNet_create $block gate_enable_delay_net]
$enable disconnect
$enable connect $delay_net
[$delay findITerm A] connect $enable_net
[$delay findITerm Y] connect $delay_net
