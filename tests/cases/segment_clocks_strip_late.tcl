# ---------------------------------------------------------------------------
# segment_clocks_strip_late.tcl : strip clocked two buffers late
# ---------------------------------------------------------------------------
# expect: strip registers are clocked \+[0-9.]+ ps from the tiles' registers
set tap [$block findInst clock_strip_tap]
set net [[$tap findITerm Y] getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set origin [$tap getLocation]
foreach index {0 1} {
  set buffer [odb::dbInst_create $block $master late_strip_buffer$index]
  set next [odb::dbNet_create $block late_strip_net$index]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm connect $next
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation {*}$origin
  $buffer setPlacementStatus PLACED
}
