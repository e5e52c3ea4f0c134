# ---------------------------------------------------------------------------
# 3_release.tcl : held wires restored after the ECO route
# ---------------------------------------------------------------------------
source [file dirname [info script]]/../segment/setup.tcl
source [file dirname [info script]]/../segment/trunk.tcl
open_design $out/eco_2_route_held.odb
set block [ord::get_db_block]

set channel [open $out/eco_held.txt]
set held [string trim [read $channel]]
close $channel
set released [release_held $block]
if {$released != $held} {
  error "eco release: $released nets released, $held held"
}
puts "eco release: $released nets released"
save_design $out/eco_3_route.odb
