# ---------------------------------------------------------------------------
# 6_trunk.tcl : detailed route of one part of the clock spine
# ---------------------------------------------------------------------------
# TRUNK_PART names the part (trunk, feed, level3, level2, then report) and
# TRUNK_INPUT the database of the part before; each part runs in a session
# of its own, and the report writes 6_trunk.odb.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/tracks.tcl
source [file dirname [info script]]/trunk.tcl

set part $::env(TRUNK_PART)
open_design $out/$::env(TRUNK_INPUT)
set block [ord::get_db_block]

# Each part routes and saves alone. The table of the spine's wires, the
# DEF and the net list come from a session of their own (TRUNK_PART=report),
# which reads the last part's database fresh: written in the session of the
# last part's route, after its held nets had been restored, they left the
# heap corrupt at exit (run S12).
if {$part ne "report"} {
  set_routing_layers -signal $::env(SEGMENT_MIN_ROUTING_LAYER)-$::env(SEGMENT_MAX_ROUTING_LAYER) \
    -clock $::env(SEGMENT_MIN_CLOCK_LAYER)-$::env(SEGMENT_MAX_ROUTING_LAYER)
  lassign [route_part $block $part $out/reports/6_trunk_${part}_drc.rpt] nets runs others
  puts "6_trunk: $part routed alone, $nets nets, $runs vertical M7 runs on its tracks, $others guides set aside"

  # The spine is held as routed here through the full route, which never
  # repairs it, so a marker left now would reach sign-off
  set channel [open $out/reports/6_trunk_${part}_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$markers > 0} {
    error "the $part's route left $markers DRC markers, see $out/reports/6_trunk_${part}_drc.rpt"
  }
  save_design $out/6_trunk_$part.odb
  exit
}

# The parts routed before the last are held in the last part's database
set released [release_held $block]
puts "6_trunk: $released spine nets released"

# The spine's wires as routed, for the comparison with the final layout
set dbu [$block getDefUnits]
set tracks [spine_tracks $block]
set report [open $out/reports/6_trunk.txt w]
puts $report [format "%-28s %.3f um (%d free tracks east of the strap pair)" "trunk track x" \
  [expr {double([dict get $tracks trunk]) / $dbu}] [dict get $tracks east_tracks]]
puts $report [format "%-28s %.3f um (%d free tracks west of the strap pair)" "feed track x" \
  [expr {double([dict get $tracks feed]) / $dbu}] [dict get $tracks west_tracks]]
puts $report [format "%-28s %.3f to %.3f um" "strap pair" \
  [expr {double([dict get $tracks pair_west]) / $dbu}] [expr {double([dict get $tracks pair_east]) / $dbu}]]
foreach x [dict get $tracks levels] level [lrange [dict keys [spine_parts $block]] 2 end] {
  puts $report [format "%-28s %.3f um" "$level track x" [expr {double($x) / $dbu}]]
}
puts $report ""
set min_length [expr {round($::env(SEGMENT_SPINE_MIN_RUN_UM) * $dbu)}]
dict for {name nets} [spine_parts $block] {
  foreach net $nets {
    foreach run [vertical_runs $net $min_length] {
      lassign $run x low high
      puts $report [format "%-10s %-32s %s x %8.3f  y %8.3f to %8.3f  %7.3f um" $name [$net getName] \
        $::env(SEGMENT_CLOCK_WIRE_LAYER) [expr {double($x) / $dbu}] [expr {double($low) / $dbu}] \
        [expr {double($high) / $dbu}] [expr {double($high - $low) / $dbu}]]
    }
  }
}
close $report
puts [read [open $out/reports/6_trunk.txt]]
set channel [open $out/6_trunk_nets.txt.tmp w]
puts $channel [join [lmap net [spine_nets $block] {$net getName}] "\n"]
close $channel
file rename -force $out/6_trunk_nets.txt.tmp $out/6_trunk_nets.txt
write_def $out/6_trunk.def
save_design $out/6_trunk.odb
