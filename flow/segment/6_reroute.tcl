# ---------------------------------------------------------------------------
# 6_reroute.tcl : ECO reroute of listed signal nets on the routed segment
# ---------------------------------------------------------------------------
# The clock spine's nets are routed ahead of the rest (6_trunk.tcl) and held
# as special wires while every other net is routed (6_route.tcl), so the
# router keeps the other nets to the LEF's spacing from them but does not
# judge end-of-line rules against their shapes. Where the spine's strip feed
# (buffered_clk) steps down from M6 to M4 under a strap's via stack, it
# leaves M5 stubs 12 nm long; in runs S22 and S25 an AXI read data net of
# the strip ran beside one of them at (47.34, 6.36) um and broke M5's
# end-of-line and spacing rules (four routing markers, two M5.S.2 markers),
# while the router's own report had none.
#
# Each net of SEGMENT_REROUTE_NETS loses its wire here and is routed again
# within its guides, under the conditions of the full route (the spine held,
# the bands beside the trunk and the feed kept clear), and with M5 kept
# clear for one M5 pitch around every M5 shape of the held spine inside the
# listed nets' guides: the end-of-line keep-out of M5 reaches 0.048 um
# ahead of a line end and 0.048 um to its side. Every other net keeps its
# wire. The spine is restored in a session of its own (6_release.tcl), and a
# spine wire that moved is found there and by make segment-check-spine.
# With an empty list the database passes through unchanged.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/tracks.tcl
source [file dirname [info script]]/trunk.tcl
open_design $out/6_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set spine_names [lmap spine [spine_nets $block] {$spine getName}]
set nets {}
foreach name $::env(SEGMENT_REROUTE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: no net $name"
  }
  if {[$net getWire] eq "NULL" || [llength [$net getGuides]] == 0} {
    error "reroute: $name has no wire or no guides to route in"
  }
  if {[lsearch -exact $spine_names $name] >= 0} {
    error "reroute: $name is a spine net"
  }
  lappend nets $net
}

# The spine is held in every case, so that 6_release.tcl finds it held
set spine_wires {}
foreach spine [spine_nets $block] {
  dict set spine_wires [$spine getName] [wire_shapes [$spine getWire]]
}
set held [hold_nets $block [spine_nets $block]]

set report [open $out/reports/6_reroute.txt w]
if {[llength $nets] == 0} {
  puts $report "no net listed, database unchanged"
} else {
  set_routing_layers -signal $::env(SEGMENT_MIN_ROUTING_LAYER)-$::env(SEGMENT_MAX_ROUTING_LAYER) \
    -clock $::env(SEGMENT_MIN_CLOCK_LAYER)-$::env(SEGMENT_MAX_ROUTING_LAYER)

  # The window that the listed nets' guides span
  set window {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {$window eq ""} {
        set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $window x0 y0 x1 y1
        set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
  }
  lassign $window wx0 wy0 wx1 wy1

  # M5 shapes of the spine inside the window, from its wires before they
  # are held: wire segments, and the M5 pads of the vias to M4 and M6
  set pitch [[$tech findLayer M5] getPitch]
  set m5_boxes {}
  dict for {spine_name shapes} $spine_wires {
    foreach shape $shapes {
      if {[lindex $shape 0] eq "wire"} {
        lassign $shape - layer x0 y0 x1 y1
        if {$layer eq "M5"} {
          lappend m5_boxes [list $x0 $y0 $x1 $y1]
        }
        continue
      }
      lassign $shape - via_name x y
      foreach box [[find_via $block $via_name] getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M5"} {
          lappend m5_boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }

  set keep_outs [band_keep_outs $block [spine_tracks $block]]
  set m5_keep_outs 0
  foreach box [lsort -unique $m5_boxes] {
    lassign $box x0 y0 x1 y1
    if {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1} {
      continue
    }
    lappend keep_outs [keep_out $block M5 [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] \
      [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]
    incr m5_keep_outs
  }
  puts $report [format "window %.3f %.3f %.3f %.3f um, %d spine nets held, %d M5 keep-outs" \
    [expr {$wx0 / double($dbu)}] [expr {$wy0 / double($dbu)}] [expr {$wx1 / double($dbu)}] \
    [expr {$wy1 / double($dbu)}] $held $m5_keep_outs]

  foreach net $nets {
    puts $report "rerouted [$net getName]"
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $out/reports/6_reroute_drc.rpt -verbose 1 \
    -droute_end_iter $::env(SEGMENT_ROUTE_ITERATIONS)
  foreach keep_out $keep_outs {
    odb::dbObstruction_destroy $keep_out
  }
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      error "reroute: [$net getName] is left unrouted"
    }
  }
  set violations 0
  if {[file exists $out/reports/6_reroute_drc.rpt]} {
    set channel [open $out/reports/6_reroute_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts $report "router violations after the reroute: $violations"
}
close $report

# The spine stays held here; 6_release.tcl restores it in a session of its own
save_design $out/6_reroute_held.odb
