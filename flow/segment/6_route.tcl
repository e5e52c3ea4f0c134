# ---------------------------------------------------------------------------
# 6_route.tcl : detailed route and antenna check of the segment
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/tracks.tcl
source [file dirname [info script]]/trunk.tcl
open_design $out/6_trunk.odb $::env(SEGMENT_REPAIR_CORNERS)
set ::clock_tree_built 1
read_constraints $::env(SEGMENT_SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(SEGMENT_MIN_ROUTING_LAYER)-$::env(SEGMENT_MAX_ROUTING_LAYER) \
  -clock $::env(SEGMENT_MIN_CLOCK_LAYER)-$::env(SEGMENT_MAX_ROUTING_LAYER)

# ===== Detailed route =======================================================

# The spine's nets, routed ahead of the rest, are held as they lie, and
# the bands beside the trunk and the feed are kept clear of other wires,
# so that both halves of the trunk have the same neighbours
set block [ord::get_db_block]
set tracks [spine_tracks $block]
hold_nets $block [spine_nets $block]
set keep_outs [band_keep_outs $block $tracks]

# The router's last iterations gain little here (171 violations after 6,
# 93 after 40 more at up to half an hour each), so the count is capped
detailed_route -output_drc $out/reports/6_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(SEGMENT_ROUTE_ITERATIONS)

foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless
# the rules change
check_antennas -report_file $out/reports/6_route_antennas.txt

# The spine stays held here; 6_release.tcl restores it in a session of its own
save_design $out/6_route_held.odb
