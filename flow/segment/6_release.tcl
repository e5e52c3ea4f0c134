# ---------------------------------------------------------------------------
# 6_release.tcl : the clock spine's held wires restored after the full route
# ---------------------------------------------------------------------------
# In a session of its own, without a detailed route before it (trunk.tcl,
# release_held).
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/tracks.tcl
source [file dirname [info script]]/trunk.tcl
open_design $out/6_route_held.odb
set block [ord::get_db_block]
set released [release_held $block]
set spine [llength [spine_nets $block]]
if {$released != $spine} {
  error "$released spine nets released, $spine in the spine"
}
puts "6_release: $released spine nets released"
save_design $out/6_route.odb
