# ---------------------------------------------------------------------------
# tracks.tcl : the clock spine's M7 tracks in the east column
# ---------------------------------------------------------------------------
#
# The east column's strap pair separates the spine's feed from its trunk.
# East of the pair, counting free tracks from 0 at the strap: the trunk on
# track SEGMENT_TRUNK_TRACK, SEGMENT_TRUNK_CLEAR_TRACKS tracks kept clear
# beyond it, then one track for each lower level of spine nodes, from the
# root's children down, with one clear track between two levels and after
# the last. West of the pair: the feed on free track SEGMENT_FEED_TRACK,
# with clear tracks beside it. A wire beside a strap or a keep-out keeps
# the spacing of a wide M7 wire, SEGMENT_STRAP_SPACING_UM.

# The number of node levels below the root that drive other nodes: the
# spine is a binary tree over the tiles, whose root is at level l with
# 2^l >= tiles, and whose last level drives the tile pins
proc branch_levels {} {
  set levels 1
  while {(1 << $levels) < $::env(SEGMENT_TILES)} {
    incr levels
  }
  return [expr {$levels - 2}]
}

# Returns a dict of x values in database units: trunk, feed, levels (one x
# a branch level, the root's children first), the clearance from a chosen
# wire's centre to a keep-out, the pitch, and the bands kept clear of other
# wires through the full route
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
        if {[$box xMin] >= $tile_right && [$box xMax] <= [$core xMax] && [$box getDY] > [$box getDX]} {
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
  set feed_index $::env(SEGMENT_FEED_TRACK)
  set first_level [expr {$trunk_index + $::env(SEGMENT_TRUNK_CLEAR_TRACKS) + 1}]
  set level_indices {}
  for {set level 0} {$level < [branch_levels]} {incr level} {
    lappend level_indices [expr {$first_level + 2 * $level}]
  }
  set needed [expr {[lindex $level_indices end] + 3}]
  if {[llength $east] < $needed} {
    error "[llength $east] M7 tracks east of the strap pair, $needed needed for the trunk and the branches"
  }
  if {[llength $west] < $feed_index + 3} {
    error "[llength $west] M7 tracks west of the strap pair, too few for the feed"
  }
  set pitch [expr {[lindex $east 1] - [lindex $east 0]}]
  set trunk_x [lindex $east $trunk_index]
  set feed_x [lindex $west $feed_index]
  set levels [lmap index $level_indices {lindex $east $index}]

  set clearance [expr {$half + $spacing}]
  set bands [list [list $pair_east [expr {$trunk_x - $clearance}]] \
    [list [expr {$trunk_x + $clearance}] [expr {[lindex $levels 0] - $clearance}]]]
  foreach x $levels {
    lappend bands [list [expr {$x + $clearance}] [expr {$x + $clearance + $pitch}]]
  }
  lappend bands [list [expr {$feed_x - 2 * $pitch}] [expr {$feed_x - $clearance}]] \
    [list [expr {$feed_x + $clearance}] $pair_west]
  return [dict create trunk $trunk_x feed $feed_x levels $levels pitch $pitch half $half \
    clearance $clearance bands $bands tile_right $tile_right pair_west $pair_west \
    pair_east $pair_east die_bottom [$die yMin] die_top [$die yMax] die_left [$die xMin] \
    die_right [$die xMax] east_tracks [llength $east] west_tracks [llength $west]]
}

# The x of a spine part's track: trunk, feed or levelN
proc part_track {tracks part} {
  if {$part in {trunk feed}} {
    return [dict get $tracks $part]
  }
  if {![regexp {^level(\d+)$} $part -> level]} {
    error "no spine part $part"
  }
  # The root's children are the first branch level
  set index [expr {[branch_levels] + 1 - $level}]
  if {$index < 0 || $index >= [llength [dict get $tracks levels]]} {
    error "no track for spine part $part"
  }
  return [lindex [dict get $tracks levels] $index]
}
