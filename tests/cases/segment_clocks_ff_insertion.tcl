# ---------------------------------------------------------------------------
# segment_clocks_ff_insertion.tcl : ten buffers between the clk port and the feed
# ---------------------------------------------------------------------------
# Timed at FF. Every clk sink comes later, so the tile clock pins are
# reached more than the 250 ps that the tile's west input padding covers.
# expect: tile clock pins are reached [0-9.]+ ps after the clk port at FF
set feed [$block findInst clock_feed_strip]
set pin [$feed findITerm A]
set net [$pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$feed getLocation] x y
for {set index 0} {$index < 10} {incr index} {
  set buffer [odb::dbInst_create $block $master late_feed_buffer$index]
  set next [odb::dbNet_create $block late_feed_net$index]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $next
}
$pin connect $net
