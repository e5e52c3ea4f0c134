# ---------------------------------------------------------------------------
# trunk.tcl : the clock spine's tracks, its routes ahead of the rest, and
#             the holding of its wires through the full route
# ---------------------------------------------------------------------------
#
# The spine's trunk (the root node's net, whose two halves run north and
# south to the nodes above tiles 4 and 12) and its feed (from the clk port's
# buffer to the root) lie on M7 tracks that the flow chooses: the trunk on
# the east side of the east column's strap pair, the feed on its west side,
# so that the strap pair stands between them over their whole length. Each
# is routed in a session of its own in which M7 is kept out of the whole die
# but for its own track, so that its vertical wire can lie nowhere else; the
# spine's lower nodes are routed next, on the tracks east of a clear band
# beside the trunk. From then on each routed spine net is held as special
# wiring, which the detailed router neither moves nor routes again, and is
# restored as the net's own wiring after the router has ended.
#
# The spine's last nodes drive the tile pins along the channels and are
# routed with the rest: kept from a route of their own, they left the
# router no path across the tiles in run S7's hold ECO.

# Nets of the spine by part: the root node's net (trunk), the feed from the
# clk port's buffer to the root (feed), and the nets between the spine's
# lower nodes (branches)
proc spine_parts {block} {
  set parts [dict create trunk {} feed {} branches {}]
  set root [root_node $block]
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
    if {[$inst getName] eq [$root getName]} {
      dict lappend parts trunk $output
    } elseif {[string match clock_feed_* [$inst getName]]} {
      dict lappend parts feed $output
      if {[$inst getName] eq "clock_feed_strip"} {
        dict lappend parts feed [[$inst findITerm A] getNet]
      }
    } else {
      dict lappend parts branches $output
    }
  }
  foreach part {trunk feed branches} {
    if {[llength [dict get $parts $part]] == 0} {
      error "the clock spine has no $part nets"
    }
  }
  return $parts
}

proc spine_nets {block} {
  return [concat {*}[dict values [spine_parts $block]]]
}

# The root node is the spine cell that the feed's last repeater drives
proc root_node {block} {
  set feed_cells {}
  foreach inst [$block getInsts] {
    if {[string match clock_feed_* [$inst getName]]} {
      lappend feed_cells $inst
    }
  }
  foreach inst $feed_cells {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[string match clock_spine_* [[$iterm getInst] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  error "no spine node is driven by the feed"
}

# ===== Tracks ===============================================================

# The M7 tracks of the east column and the chosen ones: the trunk on the
# SEGMENT_TRUNK_TRACK-th free track east of the strap pair (counting from
# 0 at the strap), with SEGMENT_TRUNK_CLEAR_TRACKS empty tracks east of
# it; the feed on the SEGMENT_FEED_TRACK-th free track west of the pair,
# with one empty track on each side. Returns a dict of x values in
# database units and the band boxes kept clear of other wires.
proc spine_tracks {block} {
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDefUnits]
  set layer [$tech findLayer $::env(SEGMENT_CLOCK_WIRE_LAYER)]
  set half [expr {[$layer getWidth] / 2}]
  set spacing [expr {round($::env(SEGMENT_STRAP_SPACING_UM) * $dbu)}]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  set tile_right [$core xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SEGMENT_TILE_TOP)} {
      set tile_right [expr {max($tile_right, [[$inst getBBox] xMax])}]
    }
  }

  # The strap pair over the east column
  set pair_west {}
  set pair_east {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {[$box xMin] >= $tile_right && [$box xMax] <= [$core xMax] && [$box dy] > [$box dx]} {
          set pair_west [expr {$pair_west eq "" ? [$box xMin] : min($pair_west, [$box xMin])}]
          set pair_east [expr {$pair_east eq "" ? [$box xMax] : max($pair_east, [$box xMax])}]
        }
      }
    }
  }
  if {$pair_west eq ""} {
    error "no M7 strap over the east column"
  }

  set grid [$block findTrackGrid $layer]
  set east {}
  set west {}
  foreach x [$grid getGridX] {
    if {$x - $half >= $pair_east + $spacing && $x + $half <= [$core xMax]} {
      lappend east $x
    } elseif {$x + $half <= $pair_west - $spacing && $x - $half >= $tile_right} {
      lappend west $x
    }
  }
  set west [lreverse $west]
  set trunk_index $::env(SEGMENT_TRUNK_TRACK)
  set clear $::env(SEGMENT_TRUNK_CLEAR_TRACKS)
  set feed_index $::env(SEGMENT_FEED_TRACK)
  if {[llength $east] < $trunk_index + $clear + 3} {
    error "[llength $east] M7 tracks east of the strap pair, too few for the trunk and the branches"
  }
  if {[llength $west] < $feed_index + 2} {
    error "[llength $west] M7 tracks west of the strap pair, too few for the feed"
  }
  set trunk_x [lindex $east $trunk_index]
  set feed_x [lindex $west $feed_index]
  set pitch [expr {[lindex $east 1] - [lindex $east 0]}]
  # First track of the branches, east of the clear band
  set branch_x [lindex $east [expr {$trunk_index + $clear + 1}]]

  # Bands kept clear: from the strap to the trunk and SEGMENT_TRUNK_CLEAR_TRACKS
  # beyond it, and one track on each side of the feed, each band ending
  # half a track short of the chosen wire's neighbours
  set edge [expr {$pitch / 2}]
  set bands [list \
    [list [expr {$pair_east}] [expr {$trunk_x - $half - ($pitch - 2 * $half)}]] \
    [list [expr {$trunk_x + $half + ($pitch - 2 * $half)}] [expr {$branch_x - $edge}]] \
    [list [expr {$feed_x - $pitch - $edge}] [expr {$feed_x - $half - ($pitch - 2 * $half)}]] \
    [list [expr {$feed_x + $half + ($pitch - 2 * $half)}] [expr {$pair_west}]]]
  return [dict create trunk $trunk_x feed $feed_x branches $branch_x pitch $pitch half $half \
    bands $bands tile_right $tile_right pair_west $pair_west pair_east $pair_east \
    die_bottom [$die yMin] die_top [$die yMax] die_left [$die xMin] die_right [$die xMax] \
    east_tracks [llength $east] west_tracks [llength $west]]
}

# ===== Keep-outs ============================================================

proc keep_out {block layer_name x_low y_low x_high y_high} {
  set tech [[$block getDataBase] getTech]
  if {$x_high <= $x_low || $y_high <= $y_low} {
    return {}
  }
  return [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x_low $y_low $x_high $y_high]
}

# M7 over the whole die but for one open range of x
proc m7_open_only {block tracks x_low x_high} {
  set layer $::env(SEGMENT_CLOCK_WIRE_LAYER)
  set bottom [dict get $tracks die_bottom]
  set top [dict get $tracks die_top]
  set result {}
  lappend result [keep_out $block $layer [dict get $tracks die_left] $bottom $x_low $top]
  lappend result [keep_out $block $layer $x_high $bottom [dict get $tracks die_right] $top]
  return [lsearch -all -inline -not $result {}]
}

# The open range around one chosen track: the wire and its spacing
proc track_range {tracks x} {
  set pitch [dict get $tracks pitch]
  set half [dict get $tracks half]
  set gap [expr {$pitch - 2 * $half}]
  return [list [expr {$x - $half - $gap}] [expr {$x + $half + $gap}]]
}

# M3 and M5 in the east column out to the die's edge, but for windows
# around the spine's cells. The detailed router picks a wire's layer for
# length and vias alone, and in runs S4 to S6 it took M5 for the trunk's
# south half against its M7 guides, which clocked tiles 4 to 7 up to 63 ps
# after tiles 8 to 13.
proc column_keep_outs {block tracks} {
  set dbu [$block getDefUnits]
  set margin [expr {round($::env(SEGMENT_TRUNK_WINDOW_UM) * $dbu)}]
  set windows {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(spine|feed|strip_tap)} [$inst getName]]} {
      set box [$inst getBBox]
      lappend windows [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set result {}
  set bottom [dict get $tracks die_bottom]
  set top [dict get $tracks die_top]
  foreach window [concat [lsort -integer -index 0 $windows] [list [list $top $top]]] {
    lassign $window low high
    if {$low > $bottom} {
      foreach layer $::env(SEGMENT_TRUNK_KEEP_OUT_LAYERS) {
        lappend result [keep_out $block $layer [dict get $tracks tile_right] $bottom \
          [dict get $tracks die_right] $low]
      }
    }
    set bottom [expr {max($bottom, $high)}]
  }
  return [lsearch -all -inline -not $result {}]
}

# The clear bands beside the trunk and the feed, on M7 over the whole height
proc band_keep_outs {block tracks} {
  set result {}
  foreach band [dict get $tracks bands] {
    lassign $band low high
    lappend result [keep_out $block $::env(SEGMENT_CLOCK_WIRE_LAYER) $low \
      [dict get $tracks die_bottom] $high [dict get $tracks die_top]]
  }
  return [lsearch -all -inline -not $result {}]
}

# ===== Holding routed nets ==================================================

# A routed net becomes special, its wiring copied into special wires that
# the detailed router treats as fixed metal of that net; the net's own wire
# is detached meanwhile and attached again by release_nets, so the wiring
# comes back exactly as it was routed. The wire type FIXED and dont_touch
# do not stop the router from moving a net.
proc hold_nets {block nets} {
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "[$net getName] is not routed and cannot be held"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    set shapes 0
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    if {$shapes == 0} {
      error "[$net getName] has no shapes to hold"
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  return $held
}

proc release_nets {held} {
  foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}

# ===== Spine wire table =====================================================

# The vertical M7 segments of a net, longer than a tile pitch's tenth, as
# {x y_low y_high} in database units
proc vertical_runs {net min_length} {
  set layer_name $::env(SEGMENT_CLOCK_WIRE_LAYER)
  set runs {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[$shape getDY] > [$shape getDX] && [$shape getDY] >= $min_length} {
        lappend runs [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]]
      }
    }
  }
  return [lsort -integer -index 1 $runs]
}

# ===== Routes ===============================================================

# Routes the nets of one spine part alone: the other nets' guides are set
# aside, which the router reads as nothing to route, the spine nets routed
# before are held, and M7 is open only where the part may run. Each part
# runs in a session of its own: in one session the router still saw keep-
# outs removed after an earlier route, and run S7 ended with 3,441
# violations in them.
proc route_part {block part report} {
  set parts [spine_parts $block]
  set tracks [spine_tracks $block]
  set order {trunk feed branches}
  set earlier [lrange $order 0 [expr {[lsearch $order $part] - 1}]]
  set routing [dict get $parts $part]
  set held_nets [concat {*}[lmap name $earlier {dict get $parts $name}]]

  set saved {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || $net in $routing} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
  }
  set held [hold_nets $block $held_nets]

  switch $part {
    trunk    { set open [track_range $tracks [dict get $tracks trunk]] }
    feed     { set open [track_range $tracks [dict get $tracks feed]] }
    branches { set open [list [expr {[dict get $tracks branches] - [dict get $tracks pitch] / 2}] \
                 [dict get $tracks die_right]] }
  }
  set keep_outs [concat [m7_open_only $block $tracks {*}$open] [column_keep_outs $block $tracks]]

  detailed_route -output_drc $report -verbose 1 -droute_end_iter $::env(SEGMENT_ROUTE_ITERATIONS)

  foreach keep_out $keep_outs {
    odb::dbObstruction_destroy $keep_out
  }
  release_nets $held
  foreach entry $saved {
    lassign $entry net layer via_layer x_low y_low x_high y_high congested to_term jumper
    set box [odb::Rect]
    $box init $x_low $y_low $x_high $y_high
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }

  # Every vertical M7 run of the part lies on its track, or east of the
  # clear band for the branches
  set min_length [expr {round($::env(SEGMENT_SPINE_MIN_RUN_UM) * [$block getDefUnits])}]
  set runs 0
  foreach net $routing {
    foreach run [vertical_runs $net $min_length] {
      lassign $run x
      lassign $open low high
      if {$x < $low || $x > $high} {
        error "[$net getName]: an M7 run at x [expr {double($x) / [$block getDefUnits]}] um lies off the $part's tracks"
      }
      incr runs
    }
  }
  if {$part ne "branches" && $runs == 0} {
    error "the $part has no vertical M7 run"
  }
  return [list [llength $routing] $runs [llength $saved]]
}
