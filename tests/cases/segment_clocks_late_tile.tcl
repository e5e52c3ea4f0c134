# ---------------------------------------------------------------------------
# segment_clocks_late_tile.tcl : tile 6 clocked eight buffers late
# ---------------------------------------------------------------------------
# expect: registers behind g_tile\[6\]\.u_tile/clk are clocked .* late
set tile [sta::sta_to_db_inst [get_cells {g_tile[6].u_tile}]]
set clock_pin [$tile findITerm clk]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set x [[$clock_pin getBBox] xCenter]
set y [[$clock_pin getBBox] yCenter]
foreach index {0 1 2 3 4 5 6 7} {
  set buffer [odb::dbInst_create $block $master late_clock_buffer$index]
  set next [odb::dbNet_create $block late_clock_net$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $next
}
$clock_pin disconnect
$clock_pin connect $net
