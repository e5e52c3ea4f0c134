# ---------------------------------------------------------------------------
# 6_trunk.tcl : detailed route of the clock trunk and its feed
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/trunk.tcl
open_design $out/6_grt.odb

set_routing_layers -signal $::env(SEGMENT_MIN_ROUTING_LAYER)-$::env(SEGMENT_MAX_ROUTING_LAYER) \
  -clock $::env(SEGMENT_MIN_CLOCK_LAYER)-$::env(SEGMENT_MAX_ROUTING_LAYER)
route_trunk [ord::get_db_block] $out/reports/6_trunk_drc.rpt

save_design $out/6_trunk.odb
