# ---------------------------------------------------------------------------
# trunk.tcl : detailed route of the clock spine ahead of the rest
# ---------------------------------------------------------------------------

# Nets of the trunk and its feed, from the clk port's buffer to the last
# spine nodes. The nets of the last nodes, which run along the channels to
# the tile pins, are routed with the rest: kept from a route of their own,
# they left the router no path across the tiles in run S7's hold ECO.
proc spine_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![regexp {^clock_(spine|feed)_} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set drives_tile 0
    foreach iterm [$output getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::env(SEGMENT_TILE_TOP)} {
        set drives_tile 1
      }
    }
    if {$drives_tile} {
      continue
    }
    dict set nets [[$inst findITerm Y] getNet] 1
    if {[$inst getName] eq "clock_feed_strip"} {
      dict set nets [[$inst findITerm A] getNet] 1
    }
  }
  return [dict keys $nets]
}

# The detailed router picks a wire's layer for length and vias alone, and in
# runs S4 to S6 it took M5 for the trunk's south half against its M7 guides,
# which clocked tiles 4 to 7 up to 63 ps after tiles 8 to 13. The spine is
# therefore routed alone first, with M3 and M5 kept out of the east column
# but for windows at its cells, so that every vertical run there lies on M7.
# The other nets leave their guides aside meanwhile, which the router reads
# as nothing to route. The full route that follows keeps these wires. It
# runs in a session of its own: in the same session the router still saw
# the removed keep-outs, and run S7 ended with 3,441 violations in them.
proc route_trunk {block report} {
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDefUnits]
  set spine [spine_nets $block]

  # Guides of the other nets
  set saved {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || $net in $spine} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
  }

  # Keep-outs: M3 and M5 in the east column out to the die's edge
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set column_left [$core xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SEGMENT_TILE_TOP)} {
      set column_left [expr {max($column_left, [[$inst getBBox] xMax])}]
    }
  }
  set margin [expr {round($::env(SEGMENT_TRUNK_WINDOW_UM) * $dbu)}]
  set windows {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(spine|feed|strip_tap)} [$inst getName]]} {
      set box [$inst getBBox]
      lappend windows [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set keep_outs {}
  set bottom [$die yMin]
  foreach window [concat [lsort -integer -index 0 $windows] [list [list [$die yMax] [$die yMax]]]] {
    lassign $window low high
    if {$low > $bottom} {
      foreach layer $::env(SEGMENT_TRUNK_KEEP_OUT_LAYERS) {
        lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer $layer] \
          $column_left $bottom [$die xMax] $low]
      }
    }
    set bottom [expr {max($bottom, $high)}]
  }

  detailed_route -output_drc $report -verbose 1 -droute_end_iter $::env(SEGMENT_ROUTE_ITERATIONS)

  foreach keep_out $keep_outs {
    odb::dbObstruction_destroy $keep_out
  }
  foreach entry $saved {
    lassign $entry net layer via_layer x_low y_low x_high y_high congested to_term jumper
    set box [odb::Rect]
    $box init $x_low $y_low $x_high $y_high
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
  return [llength $saved]
}
