# ---------------------------------------------------------------------------
# delay_cells_west_pin.tcl : a delay cell ahead of a west input buffer
# ---------------------------------------------------------------------------
# expect: input-pin .* takes input port west_a\[5\]
set pin_net [[$block findBTerm {west_a[5]}] getNet]
set buffer_input [lindex [$pin_net getITerms] 0]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] west_pin_delay]
set delay_net [odb::dbNet_create $block west_pin_delay_net]
$buffer_input disconnect
$buffer_input connect $delay_net
[$delay findITerm A] connect $pin_net
[$delay findITerm Y] connect $delay_net
