# ---------------------------------------------------------------------------
# 3_floorplan.tcl : segment column, tile stack, pins and port buffers
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
open_design $out/2_scan.odb
read_constraints $::env(SEGMENT_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc round_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

# ===== Tile stack ===========================================================

set tile_master [$db findMaster $::env(SEGMENT_TILE_TOP)]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# Tiles in data-flow order: tile 0 takes its reset from the strip, and each
# further tile from the tile below it
set tiles {}
set below {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  lappend tiles $inst
  set driver {}
  foreach iterm [[[$inst findITerm south_rst_n] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  dict set below $inst $driver
}
set stack {}
set previous {}
while {[llength $stack] < [llength $tiles]} {
  set next {}
  foreach inst $tiles {
    set driver [dict get $below $inst]
    if {($previous eq "" && [lsearch -exact $tiles $driver] < 0) || $driver eq $previous} {
      set next $inst
    }
  }
  if {$next eq ""} {
    error "tile chain breaks after [llength $stack] tiles"
  }
  lappend stack $next
  set previous $next
}
if {[llength $stack] != $::env(SEGMENT_TILES)} {
  error "[llength $stack] tiles found, $::env(SEGMENT_TILES) expected"
}

# ===== Cell areas ===========================================================

set buffer_master [$db findMaster $::env(SEGMENT_PORT_BUFFER_CELL)]
set buffer_area [expr {[microns [$buffer_master getWidth]] * [microns [$buffer_master getHeight]]}]

set strip_prefix "$::env(SEGMENT_STRIP_INSTANCE)."
set strip_area 0.0
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $tile_master} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string first $strip_prefix [$inst getName]] == 0} {
    set strip_area [expr {$strip_area + $area}]
  } else {
    set top_area [expr {$top_area + $area}]
  }
}

# One buffer for every port, and the tile's own cells from its timing view
set ports [llength [$block getBTerms]]
set port_area [expr {$ports * $buffer_area}]
set tile_cell_area [get_property [get_lib_cells */$::env(SEGMENT_TILE_TOP)] area]
set tiles_cell_area [expr {[llength $stack] * $tile_cell_area}]
set cell_area [expr {$strip_area + $top_area + $port_area + $tiles_cell_area}]

# ===== Outline ==============================================================

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(SEGMENT_PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin [round_up [dbu $::env(SEGMENT_CORE_MARGIN_UM)] $row_height]

# Tile pins must lie on the segment's tracks, which run at the same pitches
# and offsets as the tile's: the tile's x is a multiple of the site and of
# the pitch of the north and south pin layer, its y of the pitches of the
# east and west pin layers
proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}
set x_grid [lcm $site_width [[$tech findLayer $::env(SEGMENT_END_PIN_LAYER)] getPitch]]
set y_grid 1
foreach layer $::env(SEGMENT_EDGE_PIN_LAYERS) {
  set y_grid [lcm $y_grid [[$tech findLayer $layer] getPitch]]
}

set column [dbu $::env(SEGMENT_BUFFER_COLUMN_UM)]
set tile_x [expr {$margin + [round_up $column $site_width]}]
while {$tile_x % $x_grid != 0} {
  incr tile_x $site_width
}
set east_width [round_up [dbu $::env(SEGMENT_EAST_COLUMN_UM)] $site_width]

set channel [dbu $::env(SEGMENT_CHANNEL_UM)]
set tile_pitch [round_up [expr {$tile_height + $channel}] $y_grid]
set channel [expr {$tile_pitch - $tile_height}]
set top_rows [expr {$::env(SEGMENT_TOP_ROWS) * $row_height}]
set stack_height [expr {[llength $stack] * $tile_pitch + $top_rows}]

# The area that the utilization target adds to the tiles, the channels and
# the strip at its least height goes first to the east column, which holds
# the clock spine and its feed on M7, one site at a time while the core's
# aspect stays at or above SEGMENT_MIN_ASPECT; the strip takes the rest.
# The channels keep the least height that the rows allow, since every
# cascade crosses them in its one cycle.
set core_area [expr {$cell_area / $::env(SEGMENT_UTILIZATION)}]
proc outline {east_width} {
  set core_width [round_up [expr {$::tile_x - $::margin + $::tile_width + $east_width}] $::site_width]
  set strip_least [expr {max([dbu $::env(SEGMENT_STRIP_LEAST_UM)], [dbu [expr {($::strip_area + $::top_area) / \
    $::env(SEGMENT_STRIP_MAX_DENSITY) / [microns $core_width]}]])}]
  set strip_height [expr {max($strip_least, [dbu [expr {$::core_area / [microns $core_width]}]] - $::stack_height)}]
  set strip_height [round_up $strip_height $::row_height]
  set core_height [expr {$strip_height + $::stack_height}]
  return [list $core_width $strip_height $strip_least [expr {double($core_height) / $core_width}]]
}
lassign [outline $east_width] core_width strip_height strip_least aspect
while {1} {
  set wider [outline [expr {$east_width + $site_width}]]
  if {[lindex $wider 3] < $::env(SEGMENT_MIN_ASPECT) || $strip_height <= [round_up $strip_least $row_height]} {
    break
  }
  incr east_width $site_width
  lassign $wider core_width strip_height strip_least aspect
}

set tile_y [round_up [expr {$margin + $strip_height + $channel}] $y_grid]
set core_height [round_up [expr {$tile_y - $margin + $stack_height - $channel}] $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] \
    [microns [expr {$margin + $core_width}]] [microns [expr {$margin + $core_height}]]] \
  -site $::env(SEGMENT_PLACE_SITE)
source $::env(SEGMENT_TRACKS_TCL)

# ===== Tiles ================================================================

set y $tile_y
foreach inst $stack {
  $inst setOrient R0
  $inst setOrigin $tile_x $y
  $inst setPlacementStatus FIRM
  incr y $tile_pitch
}
set top_tile [lindex $stack end]
set bottom_tile [lindex $stack 0]
set stack_top [expr {$tile_y + ([llength $stack] - 1) * $tile_pitch + $tile_height}]

# Rows under the tiles go, and a channel's rows keep SEGMENT_TILE_ROW_GAP_UM
# from the tiles' south and north edges; taps end every row that is left
tapcell \
  -distance $::env(SEGMENT_TAP_DISTANCE_UM) \
  -tapcell_master $::env(SEGMENT_TAP_CELL) \
  -endcap_master $::env(SEGMENT_TAP_CELL) \
  -halo_width_x $::env(SEGMENT_TILE_HALO_UM) \
  -halo_width_y $::env(SEGMENT_TILE_ROW_GAP_UM)

# The tiles own the lower layers over their area, whatever gaps their
# abstract leaves there, so segment wires cross them high up. The edge band
# stays open for the pins.
set inset [dbu $::env(SEGMENT_TILE_KEEPOUT_INSET_UM)]
foreach inst $stack {
  set box [$inst getBBox]
  foreach layer $::env(SEGMENT_TILE_LAYERS) {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# ===== Pins =================================================================

# Pin rectangle of a tile pin, in the segment's coordinates
proc tile_pin_box {inst pin_name} {
  set mterm [[$inst getMaster] findMTerm $pin_name]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set x [$inst getOrigin]
  return [list [$box getTechLayer] \
    [expr {[lindex $x 0] + [$box xMin]}] [expr {[lindex $x 1] + [$box yMin]}] \
    [expr {[lindex $x 0] + [$box xMax]}] [expr {[lindex $x 1] + [$box yMax]}]]
}

# Edge of the tile on which a pin lies
proc tile_pin_edge {master pin_name} {
  set box [lindex [[lindex [[$master findMTerm $pin_name] getMPins] 0] getGeometry] 0]
  if {[$box xMin] <= 0} { return west }
  if {[$box xMax] >= [$master getWidth]} { return east }
  if {[$box yMin] <= 0} { return south }
  if {[$box yMax] >= [$master getHeight]} { return north }
  return inside
}

# Pins are checked against their tile pins below, not one by one
suppress_message PPL 70

set pin_length [expr {$::env(SEGMENT_PIN_LENGTH_UM)}]
set placed_pins {}
# A pin placed in line with a tile pin keeps its offset from that line
set in_line {}
proc put_pin {name layer x y edge {aligned 0}} {
  set width [microns [$layer getWidth]]
  if {$edge eq "west" || $edge eq "east"} {
    set size [list $::pin_length $width]
  } else {
    set size [list $width $::pin_length]
  }
  place_pin -pin_name $name -layer [$layer getName] -location [list [microns $x] [microns $y]] \
    -pin_size $size -force_to_die_boundary
  dict set ::placed_pins $name $edge
  if {$aligned} {
    set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    if {$edge eq "west" || $edge eq "east"} {
      set offset [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
    } else {
      set offset [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
    }
    lappend ::in_line $name $edge $offset
  }
}

# Ports that meet a tile pin go to the same edge, in line with that pin
set free_south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set tile_pin {}
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $tile_master && [$iterm isOutputSignal] == $output} {
      set tile_pin $iterm
      break
    }
  }
  if {$tile_pin ne ""} {
    set pin_name [[$tile_pin getMTerm] getName]
    set edge [tile_pin_edge $tile_master $pin_name]
    lassign [tile_pin_box [$tile_pin getInst] $pin_name] layer x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    set x [expr {($x0 + $x1) / 2}]
    switch $edge {
      west  { put_pin $name $layer 0 $y west 1 }
      east  { put_pin $name $layer $die_width $y east 1 }
      north { put_pin $name $layer $x $die_height north 1 }
      south {
        lassign [tile_pin_box $bottom_tile $pin_name] layer x0 y0 x1 y1
        put_pin $name $layer [expr {($x0 + $x1) / 2}] 0 south 1
      }
      default { error "$name meets tile pin $pin_name away from the tile's edges" }
    }
  } elseif {[$tile_master findMTerm $name] ne "NULL" &&
            [tile_pin_edge $tile_master $name] eq "south"} {
    # Cascades and scan inputs enter in line with the tile pins they reach
    # through the strip, so abutted segments line up
    lassign [tile_pin_box $bottom_tile $name] layer x0 y0 x1 y1
    put_pin $name $layer [expr {($x0 + $x1) / 2}] 0 south 1
  } else {
    lappend free_south $name
  }
}

# North and south pins must continue the tile's vertical lines exactly, so
# that abutted segments meet; west and east pins may move to a track
set misaligned {}
set worst_offset 0
foreach {name edge offset} $in_line {
  if {$offset != 0} {
    lappend misaligned $name
    set worst_offset [expr {max($worst_offset, abs($offset))}]
    if {$edge eq "north" || $edge eq "south"} {
      error "$name lies [microns $offset] um off its tile pin's line"
    }
  }
}

# The strip's own ports take free M5 tracks on the south edge, grouped by name
set south_layer [$tech findLayer $::env(SEGMENT_END_PIN_LAYER)]
set pitch [$south_layer getPitch]
set slot [expr {$::env(SEGMENT_PIN_SLOT_TRACKS) * $pitch}]
set taken {}
foreach {name edge} $placed_pins {
  if {$edge eq "south"} {
    foreach box [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] {
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set x [expr {$margin + $slot}]
foreach name [lsort -dictionary $free_south] {
  while {1} {
    set clear 1
    foreach other $taken {
      if {abs($other - $x) < $slot} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
    incr x $pitch
  }
  if {$x > $margin + $core_width - $slot} {
    error "south edge is full at $name"
  }
  put_pin $name $south_layer $x 0 south
  lappend taken $x
  incr x $slot
}

# ===== Port buffers =========================================================

buffer_ports -inputs -outputs -buffer_cell $::env(SEGMENT_PORT_BUFFER_CELL)

# buffer_ports leaves clock inputs, inputs under case analysis and ports on
# a shared tie net alone: those get a buffer between the port and the net.
# The port keeps a net of its own name, since a netlist names a port's net
# after the port, and an inner net of that name would be joined to it.
proc port_buffer {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] == 1 &&
      [[[lindex $iterms 0] getInst] getMaster] eq $::buffer_master} {
    return [[lindex $iterms 0] getInst]
  }
  return {}
}

foreach bterm [$block getBTerms] {
  if {[port_buffer $bterm] ne ""} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  # Timers cannot find a bracketed instance name again in a SPEF (22 nets
  # read as without parasitics in run S5), so the bus index joins with an
  # underscore
  set flat_name [string map {[ _ ] {}} $name]
  $net rename buffered_$flat_name
  set port_net [odb::dbNet_create $block $name]
  $bterm connect $port_net
  set inst [odb::dbInst_create $block $buffer_master port_buffer_$flat_name]
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $net
  } else {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
  }
}

set port_buffer {}
foreach bterm [$block getBTerms] {
  set inst [port_buffer $bterm]
  if {$inst eq ""} {
    error "[$bterm getName] has no port buffer of its own"
  }
  dict set port_buffer [$bterm getName] $inst
}

# ===== Port buffer placement ================================================

# Free sites of every row, after the taps, and the rows at each height
set rows {}
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows $row [list [$box xMin] [$box yMin] [$box xMax] [string repeat 0 [$row getSiteCount]]]
  dict lappend rows_at [$box yMin] $row
}
set row_ys [lsort -integer [dict keys $rows_at]]

proc take_sites {row first count} {
  lassign [dict get $::rows $row] x0 y0 x1 sites
  set last [expr {$first + $count - 1}]
  dict set ::rows $row [list $x0 $y0 $x1 [string replace $sites $first $last [string repeat 1 $count]]]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCoreAutoPlaceable] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $rows_at [$box yMin]]} {
    continue
  }
  foreach row [dict get $rows_at [$box yMin]] {
    lassign [dict get $rows $row] x0 y0 x1 sites
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
      take_sites $row [expr {([$box xMin] - $x0) / $site_width}] \
        [expr {([$box xMax] - [$box xMin]) / $site_width}]
    }
  }
}

# Puts a cell on the free sites nearest to (x, y) in the rows that lie inside
# the box, searching outwards from y, and fixes it there
proc place_near {inst x y box} {
  lassign $box bx0 by0 bx1 by1
  set width [expr {[[$inst getMaster] getWidth] / $::site_width}]
  set free [string repeat 0 $width]
  set half_row [expr {$::row_height / 2}]
  set start [lsearch -sorted -integer -bisect $::row_ys [expr {$y - $half_row}]]
  set below [expr {max($start, 0)}]
  set above [expr {$below + 1}]
  set best {}
  while {$below >= 0 || $above < [llength $::row_ys]} {
    set candidates {}
    foreach index [list $below $above] {
      if {$index >= 0 && $index < [llength $::row_ys]} {
        lappend candidates [lindex $::row_ys $index]
      }
    }
    set nearest [lindex [lsort -integer [lmap y0 $candidates {expr {abs($y0 + $half_row - $y)}}]] 0]
    if {$best ne "" && $nearest > [lindex $best 0]} {
      break
    }
    foreach y0 $candidates {
      set dy [expr {abs($y0 + $half_row - $y)}]
      if {$y0 < $by0 || $y0 + $::row_height > $by1} {
        continue
      }
      foreach row [dict get $::rows_at $y0] {
        lassign [dict get $::rows $row] x0 - x1 sites
        if {$x1 <= $bx0 || $x0 >= $bx1} {
          continue
        }
        set first [expr {max(0, ($bx0 - $x0 + $::site_width - 1) / $::site_width)}]
        set last [expr {min([string length $sites], ($bx1 - $x0) / $::site_width) - $width}]
        for {set site $first} {$site <= $last} {incr site} {
          if {[string range $sites $site [expr {$site + $width - 1}]] ne $free} {
            continue
          }
          set cost [expr {$dy + abs($x0 + ($site + $width / 2.0) * $::site_width - $x)}]
          if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $dy $cost $row $site]
          }
        }
      }
    }
    incr below -1
    incr above
  }
  if {$best eq ""} {
    error "no free site for [$inst getName] near ([microns $x], [microns $y])"
  }
  lassign $best dy cost row site
  take_sites $row $site $width
  lassign [dict get $::rows $row] x0 y0
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x0 + $site * $::site_width}] $y0
  $inst setPlacementStatus FIRM
}

# West and east buffers in their columns at the y of the tile pin, north
# buffers in the rows above the top tile, the rest in the strip's first rows.
# The north buffers keep out of the top tile's pin lane (SEGMENT_PIN_LANE_UM
# from its north edge), whose rails have no via stack to the straps: there
# all 104 output buffers shared one row fed only from its ends, which set
# the segment's IR drop (run S22: 1.60% at output5824, x = 17.7 um, in the
# lane's first row, against at most 0.1 mV in the rows below it).
set core_top [expr {$margin + $core_height}]
set west_column [list $margin $tile_y $tile_x $stack_top]
set east_column [list [expr {$tile_x + $tile_width}] $tile_y [expr {$margin + $core_width}] $stack_top]
set lane_top [expr {$stack_top + [dbu $::env(SEGMENT_PIN_LANE_UM)]}]
set north_rows_bottom {}
foreach row_y [lsort -integer -unique [lmap row [$block getRows] {expr {[[$row getBBox] yMin]}}]] {
  if {$row_y >= $lane_top} {
    set north_rows_bottom $row_y
    break
  }
}
if {$north_rows_bottom eq "" || $north_rows_bottom + $row_height > $core_top} {
  error "no row above the top tile's pin lane: raise SEGMENT_TOP_ROWS"
}
set top_rows_box [list $margin $north_rows_bottom [expr {$margin + $core_width}] $core_top]
set strip_box [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $strip_height}]]

dict for {name edge} $placed_pins {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [dict get $port_buffer $name]
  switch $edge {
    west  { place_near $inst $tile_x $y $west_column }
    east  { place_near $inst [expr {$tile_x + $tile_width}] $y $east_column }
    north { place_near $inst $x $stack_top $top_rows_box }
    south { place_near $inst $x $margin $strip_box }
  }
}

# ===== Strip region =========================================================

# The strip's cells are held to the strip; the segment's other cells are free
set region [odb::dbRegion_create $block strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$strip_box
set group [odb::dbGroup_create $region strip]
foreach inst [$block getInsts] {
  if {[string first $strip_prefix [$inst getName]] == 0} {
    $group addInst $inst
  }
}

# ===== Report ===============================================================

set core_area [expr {[microns $core_width] * [microns $core_height]}]
set channel_um [microns $channel]
set channel_rows 0
set channel_bottom [expr {$tile_y + $tile_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_bottom + $channel &&
      [$box xMin] <= $tile_x && [$box xMax] >= $tile_x + $tile_width} {
    incr channel_rows
  }
}
set channel_text [format "%.3f um (%d rows)" $channel_um $channel_rows]
set report [open $out/reports/3_floorplan.txt w]
puts $report [format "%-28s %s" "die" "[microns $die_width] x [microns $die_height] um"]
puts $report [format "%-28s %s" "core" "[microns $core_width] x [microns $core_height] um"]
puts $report [format "%-28s %.2f" "aspect (core)" [expr {double($core_height) / $core_width}]]
puts $report [format "%-28s %s" "tile" "[microns $tile_width] x [microns $tile_height] um"]
puts $report [format "%-28s %s" "tile origin x, first y" "[microns $tile_x], [microns $tile_y] um"]
puts $report [format "%-28s %s" "tile pitch" "[microns $tile_pitch] um"]
puts $report [format "%-28s %s" "port-buffer columns" "west [microns [expr {$tile_x - $margin}]] um, east [microns [expr {$margin + $core_width - $tile_x - $tile_width}]] um"]
puts $report [format "%-28s %s" "channel" $channel_text]
puts $report [format "%-28s %s" "strip region" "[microns $core_width] x [microns $strip_height] um"]
puts $report [format "%-28s %s" "top rows" "[microns $top_rows] um, north buffers from [microns $north_rows_bottom] um"]
puts $report [format "%-28s %d, %d off line by up to %.3f um" "pins in line with tile pins" \
  [expr {[llength $in_line] / 3}] [llength $misaligned] [microns $worst_offset]]
puts $report [format "%-28s %.1f" "strip cell area um2" $strip_area]
puts $report [format "%-28s %.1f" "segment top cell area um2" $top_area]
puts $report [format "%-28s %.1f (%d ports)" "port buffer area um2" $port_area $ports]
puts $report [format "%-28s %.1f (%d x %.1f)" "tile cell area um2" $tiles_cell_area [llength $stack] $tile_cell_area]
set drawn_area [expr {[microns $core_width] * [microns $core_height]}]
puts $report [format "%-28s %.1f (target %.1f)" "core area um2" $drawn_area $core_area]
puts $report [format "%-28s %.1f%%" "utilization, all levels" [expr {100.0 * $cell_area / $drawn_area}]]
puts $report [format "%-28s %.1f%%" "strip region density" \
  [expr {100.0 * ($strip_area + $top_area) / ([microns $core_width] * [microns $strip_height])}]]
close $report
puts [read [open $out/reports/3_floorplan.txt]]

save_design $out/3_floorplan.odb
