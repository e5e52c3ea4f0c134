# ---------------------------------------------------------------------------
# segment_clocks_pin_spread.tcl : tile 9 clocked one buffer late
# ---------------------------------------------------------------------------
# expect: tile clock pins are [0-9.]+ ps apart
set tile [sta::sta_to_db_inst [get_cells {g_tile[9].u_tile}]]
set clock_pin [$tile findITerm clk]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer [odb::dbInst_create $block $master late_pin_buffer]
set next [odb::dbNet_create $block late_pin_net]
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $next
$buffer setLocation [[$clock_pin getBBox] xCenter] [[$clock_pin getBBox] yCenter]
$buffer setPlacementStatus PLACED
$clock_pin disconnect
$clock_pin connect $next
