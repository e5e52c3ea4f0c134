# ---------------------------------------------------------------------------
# 6_release.tcl : the clock spine's held wires restored after the full route
# ---------------------------------------------------------------------------
# In a session of its own, without a detailed route before it (trunk.tcl,
# release_held). It also restores the spine after the ECO reroute
# (6_reroute.tcl), with RELEASE_FROM and RELEASE_TO naming the databases.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/tracks.tcl
source [file dirname [info script]]/trunk.tcl
set from [expr {[info exists ::env(RELEASE_FROM)] ? $::env(RELEASE_FROM) : "6_route_held"}]
set to [expr {[info exists ::env(RELEASE_TO)] ? $::env(RELEASE_TO) : "6_route"}]
open_design $out/$from.odb
set block [ord::get_db_block]
set released [release_held $block]
set spine [llength [spine_nets $block]]
if {$released != $spine} {
  error "$released spine nets released, $spine in the spine"
}
puts "6_release: $released spine nets released"
save_design $out/$to.odb
