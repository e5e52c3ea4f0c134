# ---------------------------------------------------------------------------
# 6_clock.tcl : tile clock spine, strip trees and their balance
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/tracks.tcl

# Balanced at SS alone, so that every early and late arrival read below is
# that corner's
open_design $out/5_place.odb
read_constraints $::env(SEGMENT_SDC)
set_routing_layers -signal $::env(SEGMENT_MIN_ROUTING_LAYER)-$::env(SEGMENT_MAX_ROUTING_LAYER) \
  -clock $::env(SEGMENT_MIN_CLOCK_LAYER)-$::env(SEGMENT_MAX_ROUTING_LAYER)
set_dont_use $::env(SEGMENT_REPAIR_DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_wire_rc -clock -layer $::env(SEGMENT_CLOCK_WIRE_LAYER)
set clock_root [root_net clk]
set config_root [root_net cfg_clk]

# ===== Strip trees ==========================================================

# The tiles leave the clk net while the strip's trees are built: the tree
# builder would otherwise put them on one macro tree of its own
set tile_master [$db findMaster $::env(SEGMENT_TILE_TOP)]
set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    lappend tiles [list [lindex [$inst getOrigin] 1] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
foreach inst $tiles {
  [$inst findITerm clk] disconnect
}

# The builder balances the gated branches against the free ones. Its dummy
# loads are left out: every clock cell drives registers.
clock_tree_synthesis -buf_list $::env(SEGMENT_CLOCK_BUFFERS) -root_buf $::env(SEGMENT_CLOCK_ROOT_BUFFER) \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load

# ===== Tile spine ===========================================================
# A binary tree in the east port-buffer column, whose trunk runs north on M7
# there: the router takes no segment wire across the tiles. Each tile's
# clock pin, in the middle of its south edge, is reached along the channel
# below it. Positions count in tile pitches from the channel below tile 0:
# a node for channels c - 1 and c sits at c - 1/2, halfway between the two
# tile pins that it drives, and a node above it drives two nodes at equal
# distance north and south, so every tile pin sees the same buffers and
# the same wire. The count goes up to a power of two, and a node whose
# second child would lie above the top tile drives one child alone.

set spine_master [$db findMaster $::env(SEGMENT_SPINE_BUFFER)]
set core [$block getCoreArea]
set first_y [expr {([[lindex [[$block findRegion strip] getBoundaries] 0] yMax] + \
  [[[lindex $tiles 0] getBBox] yMin]) / 2}]
set pitch [expr {[[[lindex $tiles 1] getBBox] yMin] - [[[lindex $tiles 0] getBBox] yMin]}]

# Places a cell at the core's east edge, a position in tile pitches north
# of the channel below tile 0. The column's M7 strap pair takes the tracks
# over its middle, so the trunk runs on the free tracks east of the pair,
# over the cells' outputs. With the cells in the middle (run S4) the south
# half of the trunk was routed on M5, and tiles 0 to 7 were clocked about
# 30 ps after tiles 8 to 13.
# The feed's cells stand under the feed's track, west of the strap pair,
# so that the feed keeps to the west side of the pair over its whole
# length and its first cell lies no further from the clk port's buffer
# than at the east edge
set tracks [spine_tracks $block]
proc place_in_column {inst position {centre ""}} {
  set y [expr {round($::first_y + $position * $::pitch)}]
  set row_height [[[$inst getMaster] getSite] getHeight]
  set y [expr {[$::core yMin] + (($y - [$::core yMin]) / $row_height) * $row_height}]
  set width [[$inst getMaster] getWidth]
  if {$centre eq ""} {
    set x [expr {[$::core xMax] - $width}]
  } else {
    set site [[[$inst getMaster] getSite] getWidth]
    set x [expr {[$::core xMin] + (($centre - $width / 2 - [$::core xMin]) / $site) * $site}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc spine_buffer {name position input {master ""} {centre ""}} {
  if {$master eq ""} {
    set master $::spine_master
  }
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_in_column $inst $position $centre
  return $output
}

# Builds the node of a level for channel c and returns the net that feeds
# it, or nothing where no tile lies below it
proc spine_node {level c} {
  set count [llength $::tiles]
  set input [odb::dbNet_create $::block [format "clock_spine_in_%d_%02d" $level $c]]
  $input setSigType CLOCK
  if {$level == 1} {
    set loads [lmap k [list [expr {$c - 1}] $c] {expr {$k < $count ? $k : [continue]}}]
    if {[llength $loads] == 0} {
      odb::dbNet_destroy $input
      return {}
    }
    set output [spine_buffer [format "clock_spine_%02d" $c] [expr {$c - 0.5}] $input]
    foreach k $loads {
      [[lindex $::tiles $k] findITerm clk] connect $output
    }
    return $input
  }
  set half [expr {1 << ($level - 2)}]
  set nets {}
  foreach child [list [expr {$c - $half}] [expr {$c + $half}]] {
    set net [spine_node [expr {$level - 1}] $child]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    odb::dbNet_destroy $input
    return {}
  }
  # A node that drives a single child takes a weaker cell, for about the
  # delay of a node that drives two
  set master [expr {[llength $nets] == 1 ? [$::db findMaster $::env(SEGMENT_SPINE_LONE_BUFFER)] : ""}]
  set output [spine_buffer [format "clock_spine_%02d" $c] [expr {$c - 0.5}] $input $master]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      $iterm connect $output
    }
    odb::dbNet_destroy $net
  }
  return $input
}

set levels 1
while {(1 << $levels) < [llength $tiles]} {
  incr levels
}
set root_channel [expr {1 << ($levels - 1)}]
set spine_input [spine_node $levels $root_channel]

# ===== Feed =================================================================
# From the clk port's buffer to the foot of the column, and north to the
# spine's root with a repeater every SEGMENT_FEED_PITCHES tile pitches

set feed_x [dict get $tracks feed]
set feed [spine_buffer clock_feed_strip 0 $clock_root "" $feed_x]
set strip_box [lindex [[$block findRegion strip] getBoundaries] 0]
set feed_inst [$block findInst clock_feed_strip]
$feed_inst setLocation [lindex [$feed_inst getLocation] 0] \
  [expr {[$strip_box yMax] - [[$feed_inst getMaster] getHeight]}]
set root_position [expr {$root_channel - 0.5}]
for {set position $::env(SEGMENT_FEED_PITCHES)} {$position < $root_position} \
    {incr position $::env(SEGMENT_FEED_PITCHES)} {
  set feed [spine_buffer [format "clock_feed_%02d" $position] $position $feed "" $feed_x]
}
foreach iterm [$spine_input getITerms] {
  $iterm connect $feed
}
odb::dbNet_destroy $spine_input

join_strip
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ===== Balance ==============================================================
# The strip's clk registers are held to the tiles' registers, that is the
# arrival at the tile pins plus the tile's insertion delay, and the cfg_clk
# registers to the arrival of clk at the bridge's registers, which cross
# between the two clocks. A chain of buffers ahead of the strip tree's
# root makes up the difference.

proc measure {pins} {
  join_strip
  detailed_placement
  estimate_parasitics -placement
  return [mean_arrival $pins]
}

# The second buffer gives the step of one more, the count that the step
# calls for goes in at once, and single buffers then come or go until the
# arrival lies within half a step of the target. At least least_count
# buffers stay, so that the trim after routing can swap them either way.
proc delay_chain {root name pins target {least_count 0} {near driver} {cell ""}} {
  set chain {}
  set arrival [measure $pins]
  if {$target <= $arrival && $least_count == 0} {
    return [list 0 $arrival]
  }
  lappend chain [add_delay $root $name $near $cell]
  set before [measure $pins]
  lappend chain [add_delay $root $name $near $cell]
  set arrival [measure $pins]
  set step [expr {$arrival - $before}]
  if {$step <= 0} {
    error "$name: a delay buffer added no delay"
  }
  set more [expr {int(round(($target - $arrival) / $step))}]
  for {set index 0} {$index < $more} {incr index} {
    lappend chain [add_delay $root $name $near $cell]
  }
  set arrival [measure $pins]
  set tries 0
  while {abs($target - $arrival) > $step / 2 && [incr tries] <= 20} {
    if {$arrival < $target} {
      lappend chain [add_delay $root $name $near $cell]
    } elseif {[llength $chain] > $least_count} {
      remove_delay $root [lindex $chain end]
      set chain [lrange $chain 0 end-1]
    } else {
      break
    }
    set arrival [measure $pins]
  }
  return [list [llength $chain] $arrival]
}

# The strip's clk tree hangs from the input of the spine node above tiles
# 0 to 3, so that its clock and theirs part only after that node, and a
# delay chain between the tap and the strip's tree makes up the rest. The
# tap must come early, since the chain and the trim after routing can only
# add delay. Hung from the output of the node that drives tile 0 (run S6),
# the strip came 36 ps after the tiles' registers at SS with no delay
# buffer at all, and hung from that node's input 13 ps after in run S7's
# placement estimate. The tap sits one row above
# the node beside which it branches off: at the foot of the column its
# branch put tiles 0 and 1 7 ps after the middle tiles in the placement
# estimate.
set tap_net [[[$block findInst clock_spine_02] findITerm A] getNet]
set strip_root [odb::dbNet_create $block clock_strip]
$strip_root setSigType CLOCK
foreach iterm [$clock_root getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "clock_feed_strip"} {
    $iterm connect $strip_root
  }
}
set tap [odb::dbInst_create $block $spine_master clock_strip_tap]
[$tap findITerm A] connect $tap_net
[$tap findITerm Y] connect $strip_root
set tap_neighbour [$block findInst clock_spine_02]
$tap setLocation {*}[$tap_neighbour getLocation]
$tap setLocation [lindex [$tap getLocation] 0] \
  [expr {[lindex [$tap getLocation] 1] + [[$tap getMaster] getHeight]}]
$tap setPlacementStatus PLACED

set tile_pins [lmap inst $tiles {get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"}]
set insertion [tile_insertion $::env(SEGMENT_TILE_LIB)]
set tile_registers [expr {[measure $tile_pins] + ([dict get $insertion min] + [dict get $insertion max]) / 2}]

# The strip's chain aims at the tile registers shifted by the bias from
# this placement estimate to the routed and extracted arrivals, as a trial
# route of the spine measured it, and keeps at least
# SEGMENT_STRIP_ROOT_CELLS cells at the strip tree's root. Its cells stand
# beside the tree's root in the strip, so that the tap's strong cell drives
# the long net down the column and each delay cell a short one: placed at
# the tap, the first cell drove that net and added 46.6 ps, the second 24.5.
# A BUFx6f adds about 15 ps there, half a BUFx4's 27.5 ps, so that the two
# cells that stay fit the 30 ps by which the strip's tree alone comes early
# (run S12's placement estimate).
set strip_pins [clock_pins clk u_strip.*]
set strip_target [expr {$tile_registers - $::env(SEGMENT_STRIP_ROUTE_BIAS_PS)}]
lassign [delay_chain $strip_root clock_strip_delay $strip_pins $strip_target $::env(SEGMENT_STRIP_ROOT_CELLS) loads \
  $::env(SEGMENT_STRIP_DELAY_CELL)] strip_added strip_arrival
if {$strip_added < $::env(SEGMENT_STRIP_ROOT_CELLS)} {
  error "$strip_added delay cells at the strip's root, $::env(SEGMENT_STRIP_ROOT_CELLS) at least"
}

set bridge_pins [clock_pins clk u_strip.u_bridge.*]
set bridge_arrival [mean_arrival $bridge_pins]
set config_pins [clock_pins cfg_clk]
lassign [delay_chain $config_root clock_config_delay $config_pins $bridge_arrival] config_added config_arrival

# ===== Report ===============================================================

set spine_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_(spine|feed|strip_tap)} [$inst getName]]} {
    incr spine_cells
  }
}
set arrivals [lmap pin $tile_pins {expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}}]
set report [open $out/reports/6_clock.txt w]
puts $report "Clock trees at SS, placement parasitics, arrivals halfway between early and late\n"
puts $report [format "%-36s %d" "spine and feed buffers" $spine_cells]
puts $report [format "%-36s %.1f to %.1f ps (%.1f ps apart)" "tile clock pins" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
puts $report [format "%-36s %.1f to %.1f ps" "tile insertion delay (view)" [dict get $insertion min] [dict get $insertion max]]
puts $report [format "%-36s %.1f ps" "tile registers, mean" $tile_registers]
puts $report [format "%-36s %.1f ps (route shift %+.1f ps)" "strip target" $strip_target $::env(SEGMENT_STRIP_ROUTE_BIAS_PS)]
puts $report [format "%-36s %.1f ps, %d delay buffers" "strip clk registers, mean" $strip_arrival $strip_added]
puts $report [format "%-36s %.1f ps" "bridge clk registers, mean" $bridge_arrival]
puts $report [format "%-36s %.1f ps, %d delay buffers" "cfg_clk registers, mean" $config_arrival $config_added]
puts $report ""
foreach inst $tiles pin $tile_pins arrival $arrivals {
  puts $report [format "%-36s %.1f ps" [$inst getName] $arrival]
}
close $report
puts [read [open $out/reports/6_clock.txt]]

check_placement -verbose
global_connect
save_design $out/6_clock.odb
