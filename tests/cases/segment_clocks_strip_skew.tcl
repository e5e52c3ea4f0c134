# ---------------------------------------------------------------------------
# segment_clocks_strip_skew.tcl : one strip register clocked four buffers late
# ---------------------------------------------------------------------------
# The trim of run S11 skewed the strip's leaves; here one register's clock
# pin is moved behind four buffers, which its neighbours do not see.
# expect: strip clk registers are [0-9.]+ ps apart
set flop {}
foreach inst [$block getInsts] {
  if {[string match u_strip.u_bridge.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no scan flop in the bridge"
}
set pin [$flop findITerm CLK]
set net [$pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$flop getLocation] x y
foreach index {0 1 2 3} {
  set buffer [odb::dbInst_create $block $master skewed_leaf_buffer$index]
  set next [odb::dbNet_create $block skewed_leaf_net$index]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $next
}
$pin connect $net
