# ---------------------------------------------------------------------------
# segment_floorplan.tcl : floorplan targets of the placed segment
# ---------------------------------------------------------------------------
# CHECK_DB names the placed database. Every target below must hold; a fault
# is printed with its figure and the script exits 1.
source flow/segment/setup.tcl
open_design $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set faults {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc check {condition fault} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::faults $fault
  }
}

# ===== Tiles ================================================================

set tile_master [[ord::get_db] findMaster $::env(SEGMENT_TILE_TOP)]
set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    lappend tiles [list [[$inst getBBox] yMin] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
check {[llength $tiles] == $::env(SEGMENT_TILES)} "[llength $tiles] tiles, $::env(SEGMENT_TILES) expected"
set bottom [lindex $tiles 0]
set top [lindex $tiles end]
set tile_box [$bottom getBBox]

# ===== Outline and utilization ==============================================

set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {$height / $width}]
check {abs($aspect - $::env(SEGMENT_ASPECT)) <= $::env(SEGMENT_ASPECT_TOLERANCE)} \
  [format "aspect %.2f, %.1f +- %.1f required" $aspect $::env(SEGMENT_ASPECT) $::env(SEGMENT_ASPECT_TOLERANCE)]

set tile_area [get_property [lindex [get_lib_cells */$::env(SEGMENT_TILE_TOP)] 0] area]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $tile_master} {
    set cell_area [expr {$cell_area + $tile_area}]
  } elseif {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]} {
    if {![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
set utilization [expr {100.0 * $cell_area / ($width * $height)}]
set target [expr {100.0 * $::env(SEGMENT_UTILIZATION)}]
check {abs($utilization - $target) <= $::env(SEGMENT_UTILIZATION_TOLERANCE_PCT)} \
  [format "utilization %.1f%% over all levels, %.1f%% +- %s required" $utilization $target \
    $::env(SEGMENT_UTILIZATION_TOLERANCE_PCT)]

# ===== Channels =============================================================
# Between the strip region and tile 0, and between neighbouring tiles

set strip_box [lindex [[$block findRegion strip] getBoundaries] 0]
set widest 0.0
set below [$strip_box yMax]
foreach inst $tiles {
  set box [$inst getBBox]
  set channel [um [expr {[$box yMin] - $below}]]
  set widest [expr {max($widest, $channel)}]
  check {$channel >= 0 && $channel <= $::env(SEGMENT_MAX_CHANNEL_UM)} \
    [format "channel below %s is %.3f um" [$inst getName] $channel]
  check {[$box xMin] == [$tile_box xMin]} "[$inst getName] leaves the column"
  set below [$box yMax]
}

# ===== Port buffers =========================================================
# West and east buffers in their columns, at the y of the tile pin they
# meet; north buffers in the rows above the top tile; the rest in the strip

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set columns [dict create \
  west [list [$core xMin] [$tile_box xMin]] \
  east [list [$tile_box xMax] [$core xMax]]]
set worst_offset 0.0
set counts {west 0 east 0 north 0 south 0}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set iterms [[$bterm getNet] getITerms]
  set buffer [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    lappend faults "$name has no port buffer of its own"
    continue
  }
  lassign [centre [$buffer getBBox]] x y
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$pin xMin] <= [$die xMin]} {
    set side west
  } elseif {[$pin xMax] >= [$die xMax]} {
    set side east
  } elseif {[$pin yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  dict incr counts $side
  switch $side {
    west - east {
      lassign [dict get $columns $side] low high
      check {$x > $low && $x < $high} [format "%s buffer at x %.3f um lies outside the %s column" $name [um $x] $side]
      # Hold repair may put buffers between the port buffer and the tile
      # pin, so the pin is sought along the chain of buffers
      set output [expr {[$bterm getIoType] eq "OUTPUT"}]
      set tile_pin {}
      set link $buffer
      while {$link ne ""} {
        set next {}
        foreach iterm [[[$link findITerm [expr {$output ? "A" : "Y"}]] getNet] getITerms] {
          set inst [$iterm getInst]
          if {[$inst getMaster] eq $tile_master} {
            set tile_pin $iterm
          } elseif {$inst ne $link && [string match BUF* [[$inst getMaster] getName]]} {
            lappend next $inst
          }
        }
        set link [expr {$tile_pin eq "" && [llength $next] == 1 ? [lindex $next 0] : ""}]
      }
      if {$tile_pin eq ""} {
        lappend faults "$name buffer meets no tile pin"
        continue
      }
      lassign [centre [$tile_pin getBBox]] pin_x pin_y
      set offset [um [expr {abs($y - $pin_y)}]]
      set worst_offset [expr {max($worst_offset, $offset)}]
      check {$offset <= $::env(SEGMENT_BUFFER_OFFSET_UM)} \
        [format "%s buffer lies %.3f um from its tile pin's y" $name $offset]
    }
    north {
      check {[[$buffer getBBox] yMin] >= [[$top getBBox] yMax]} "$name buffer lies below the top tile's north edge"
    }
    south {
      check {[[$buffer getBBox] yMax] <= [$strip_box yMax]} "$name buffer lies outside the strip"
    }
  }
}

# ===== Report ===============================================================

puts [format "%-34s %.3f x %.3f um" "core" $width $height]
puts [format "%-34s %.2f" "aspect" $aspect]
puts [format "%-34s %.1f%%" "utilization, all levels" $utilization]
puts [format "%-34s %.3f um" "widest channel" $widest]
puts [format "%-34s %d west, %d east, %d north, %d south" "port buffers" \
  [dict get $counts west] [dict get $counts east] [dict get $counts north] [dict get $counts south]]
puts [format "%-34s %.3f um" "farthest buffer from its pin's y" $worst_offset]
foreach fault [lrange $faults 0 19] {
  puts "FAIL: $fault"
}
if {[llength $faults] > 0} {
  puts "segment_floorplan: [llength $faults] faults"
  exit 1
}
puts "segment_floorplan: clean"
