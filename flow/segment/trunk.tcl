# ---------------------------------------------------------------------------
# trunk.tcl : the clock spine routed ahead of the rest, and its wires held
#             through the full route (with tracks.tcl)
# ---------------------------------------------------------------------------
#
# The spine's trunk (the root node's net, whose two halves run north and
# south to the root's children), its feed (from the clk port's buffer to
# the root) and the nets of each lower level of nodes lie on M7 tracks that
# the flow chooses (tracks.tcl): the trunk and the levels east of the east
# column's strap pair, the feed west of it, so that the strap pair stands
# between the feed and the trunk over their whole length. Each part is
# routed in a session of its own, in which M7 is kept out of the whole die
# but for the part's own track, so that its vertical wires can lie nowhere
# else, and M3 and M5 are kept out of the column but around the part's own
# cells. From then on each routed spine net is held as special wiring,
# which the detailed router neither moves nor routes again, and is restored
# as the net's own wiring after the router has ended.
#
# The spine's last nodes drive the tile pins along the channels and are
# routed with the rest: kept from a route of their own, they left the
# router no path across the tiles in run S7's hold ECO.

# Nets of the spine by part: the root node's net (trunk), the feed from the
# clk port's buffer to the root (feed), and the nets of each lower level of
# nodes (level3, level2), down to the last nodes, whose nets drive the tile
# pins and are routed with the rest. A node's level follows from its
# channel number: level 1 + the number of its trailing zero bits.
proc node_level {inst} {
  if {![regexp {^clock_spine_(\d+)$} [$inst getName] -> channel]} {
    return 0
  }
  set channel [scan $channel %d]
  set level 1
  while {$channel > 0 && $channel % 2 == 0} {
    set channel [expr {$channel / 2}]
    incr level
  }
  return $level
}

proc spine_parts {block} {
  set parts [dict create trunk {} feed {}]
  set root [root_node $block]
  set root_level [node_level $root]
  for {set level [expr {$root_level - 1}]} {$level >= 2} {incr level -1} {
    dict set parts level$level {}
  }
  foreach inst [$block getInsts] {
    if {![regexp {^clock_(spine|feed)_} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[$inst getName] eq [$root getName]} {
      dict lappend parts trunk $output
    } elseif {[string match clock_feed_* [$inst getName]]} {
      dict lappend parts feed $output
      if {[$inst getName] eq "clock_feed_strip"} {
        dict lappend parts feed [[$inst findITerm A] getNet]
      }
    } elseif {[node_level $inst] >= 2} {
      dict lappend parts level[node_level $inst] $output
    }
  }
  dict for {part nets} $parts {
    if {[llength $nets] == 0} {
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
  foreach inst [$block getInsts] {
    if {![string match clock_feed_* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[string match clock_spine_* [[$iterm getInst] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  error "no spine node is driven by the feed"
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

# The open range around one chosen track: the wire and its spacing from a
# keep-out, which leaves the tracks beside it no room for a wire
proc track_range {tracks x} {
  set clearance [dict get $tracks clearance]
  return [list [expr {$x - $clearance}] [expr {$x + $clearance}]]
}

# M3 and M5 in the east column out to the die's edge, but for windows
# around the cells of the nets being routed. The detailed router picks a
# wire's layer for length and vias alone, and in runs S4 to S6 it took M5
# for the trunk's south half against its M7 guides, which clocked tiles 4
# to 7 up to 63 ps after tiles 8 to 13; with windows around every spine
# cell, the trunk left M7 for M5 in the windows of the feed's cells.
proc column_keep_outs {block tracks nets} {
  set dbu [$block getDefUnits]
  set margin [expr {round($::env(SEGMENT_TRUNK_WINDOW_UM) * $dbu)}]
  set windows {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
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

# A routed net is held: its wire is detached and kept in the database (its
# id in the net's property spine_held_wire), its guides are dropped, so the
# detailed router finds nothing to route for it, and a copy of its shapes
# stands in a special net of its own without terminals (spine_hold_NAME),
# which the router treats as fixed metal. The copy leaves out the M1 to M2
# vias at the net's pins, which would short the copy to the pins. Release
# destroys the copy and attaches the wire again, so the wiring comes back
# exactly as it was routed. Special wiring on the spine's own nets, which
# have cell terminals, left the heap corrupt after the router had run, and
# a wire left attached to a special net was destroyed by the router (run
# S12). The wire type FIXED and dont_touch do not stop the router from
# moving a net. Nets held already are left as they are.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort -unique $shapes]
}

proc swire_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list via [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort -unique $shapes]
}

proc find_via {block name} {
  set via [[[$block getDataBase] getTech] findVia $name]
  if {$via eq "NULL"} {
    set via [$block findVia $name]
  }
  return $via
}

# The shapes that the copy holds: all but the vias down to M1
proc held_shapes {block shapes} {
  return [lmap shape $shapes {
    expr {[lindex $shape 0] eq "via" &&
          [[[find_via $block [lindex $shape 1]] getBottomLayer] getName] eq "M1" ? [continue] : $shape}
  }]
}

proc hold_nets {block nets} {
  set tech [[$block getDataBase] getTech]
  set count 0
  foreach net $nets {
    if {[odb::dbIntProperty_find $net spine_held_wire] ne "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "[$net getName] is not routed and cannot be held"
    }
    set shapes [held_shapes $block [wire_shapes $wire]]
    if {[llength $shapes] == 0} {
      error "[$net getName] has no shapes to hold"
    }
    set copy [odb::dbNet_create $block spine_hold_[$net getName]]
    $copy setSpecial
    set swire [odb::dbSWire_create $copy ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - name x y
        odb::dbSBox_create $swire [find_via $block $name] $x $y NONE
      } else {
        lassign $shape - layer x_low y_low x_high y_high
        odb::dbSBox_create $swire [$tech findLayer $layer] $x_low $y_low $x_high $y_high NONE
      }
    }
    odb::dbIntProperty_create $net spine_held_wire [$wire getId]
    $wire detach
    $net clearGuides
    incr count
  }
  return $count
}

# Every held net of the block gets its wire back, whose shapes must be those
# of its copy; returns the number of nets released
proc release_held {block} {
  set count 0
  foreach net [$block getNets] {
    set property [odb::dbIntProperty_find $net spine_held_wire]
    if {$property eq "NULL"} {
      continue
    }
    set copy [$block findNet spine_hold_[$net getName]]
    if {$copy eq "NULL"} {
      error "[$net getName] is held without a copy"
    }
    set copies [swire_shapes $copy]
    odb::dbNet_destroy $copy
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_getWire $block [$property getValue]]
    $wire attach $net
    odb::dbProperty_destroy $property
    if {[held_shapes $block [wire_shapes $wire]] ne $copies} {
      error "[$net getName]: its wire does not match the copy that was held"
    }
    incr count
  }
  return $count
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
# aside, which the router reads as nothing to route, the spine parts routed
# before are held (and stay held in the saved database, until release_held
# in a session of its own), and M7 is open only on the part's track. Each part runs
# in a session of its own: in one session the router still saw keep-outs
# removed after an earlier route, and run S7 ended with 3,441 violations in
# them. Returns the part's nets, vertical runs and the guides set aside.
proc widen_guides {block nets low high} {
  set columns [[$block getGCellGrid] getGridX]
  set left [lindex $columns 0]
  foreach x $columns {
    if {$x <= $low} {
      set left $x
    }
  }
  set right [lindex $columns end]
  foreach x [lreverse $columns] {
    if {$x >= $high} {
      set right $x
    }
  }
  set widened 0
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    foreach entry $guides {
      lassign $entry layer via_layer x_low y_low x_high y_high congested to_term jumper
      if {[$layer getName] eq $::env(SEGMENT_CLOCK_WIRE_LAYER) && ($x_high < $right || $x_low > $left)} {
        set x_low [expr {min($x_low, $left)}]
        set x_high [expr {max($x_high, $right)}]
        incr widened
      }
      set box [odb::Rect]
      $box init $x_low $y_low $x_high $y_high
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
  }
  puts "spine guides: $widened M7 guides widened over the gcell column from [expr {double($left) / [$block getDefUnits]}] to [expr {double($right) / [$block getDefUnits]}] um"
}

proc route_part {block part report} {
  set parts [spine_parts $block]
  set tracks [spine_tracks $block]
  set order [dict keys $parts]
  if {$part ni $order} {
    error "no spine part $part, the parts are $order"
  }
  set earlier [lrange $order 0 [expr {[lsearch $order $part] - 1}]]
  set routing [dict get $parts $part]
  set held_nets [concat {*}[lmap name $earlier {dict get $parts $name}]]

  hold_nets $block $held_nets
  set saved {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || $net in $routing || [$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
  }

  set open [track_range $tracks [part_track $tracks $part]]
  set keep_outs [concat [m7_open_only $block $tracks {*}$open] [column_keep_outs $block $tracks $routing]]

  # Where SEGMENT_TRUNK_GUIDES_TO_TRACK is set, each M7 guide of the part's
  # nets is widened over the gcell column of the part's track, so that the
  # router need not leave the track to touch a guide in another column
  if {$::env(SEGMENT_TRUNK_GUIDES_TO_TRACK) ne ""} {
    widen_guides $block $routing {*}$open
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

  # Every vertical M7 run of the part lies on its track, and every net of
  # the part driven by a spine or feed cell has one
  set min_length [expr {round($::env(SEGMENT_SPINE_MIN_RUN_UM) * [$block getDefUnits])}]
  set runs 0
  lassign $open low high
  foreach net $routing {
    set net_runs [vertical_runs $net $min_length]
    foreach run $net_runs {
      lassign $run x
      if {$x < $low || $x > $high} {
        error "[$net getName]: an M7 run at x [expr {double($x) / [$block getDefUnits]}] um lies off the $part's track"
      }
    }
    set driver [[$net getFirstOutput] getInst]
    if {[llength $net_runs] == 0 && [string match clock_* [$driver getName]]} {
      error "[$net getName] has no vertical M7 run"
    }
    incr runs [llength $net_runs]
  }
  return [list [llength $routing] $runs [llength $saved]]
}
