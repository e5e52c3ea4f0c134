# ---------------------------------------------------------------------------
# 3_floorplan.tcl : tile outline, pins by interface and tap cells
# ---------------------------------------------------------------------------
source flow/tile/setup.tcl
open_design $out/2_scan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDefUnits])}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / $dbu}]
set row_height [expr {[$site getHeight] / $dbu}]

# ===== Outline ==============================================================

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}

# The outline, slots and pins are frozen at release 1.1's, so the outline
# comes from that scan netlist's cell area, not from today's
set core_area [expr {$::env(TILE_OUTLINE_CELL_AREA_UM2) / $::env(TILE_UTILIZATION)}]

# The segment column stacks TILES tiles and the strip, with a channel under
# each tile and a port-buffer column on either side. Its height over width is
# the aspect, so for a tile core width w:
#   aspect w^2 + (aspect buffers - tiles channel) w - (tiles + strip) area = 0
set aspect   $::env(COLUMN_ASPECT)
set tiles    $::env(TILES)
set stacked  [expr {$tiles + $::env(STRIP_AREA_RATIO)}]
set linear   [expr {$aspect * $::env(BUFFER_COLUMNS_UM) - $tiles * $::env(CHANNEL_UM)}]
set width    [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect * $stacked * $core_area)) / (2 * $aspect)}]

set sites    [expr {int(round($width / $site_width))}]
set core_w   [expr {$sites * $site_width}]
set rows     [expr {2 * int(ceil($core_area / $core_w / $row_height / 2))}]

# A variant's tile takes its core from the segment's outline arithmetic, in
# sites and rows, in place of the column model's
if {$::env(TILE_CORE_SITES) ne "" && $::env(TILE_CORE_ROWS) ne ""} {
  set sites  $::env(TILE_CORE_SITES)
  set core_w [expr {$sites * $site_width}]
  set rows   $::env(TILE_CORE_ROWS)
}
set core_h   [expr {$rows * $row_height}]

set margin_x [expr {round($::env(CORE_MARGIN_UM) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN_UM) / $row_height) * $row_height}]
set die_w    [expr {$core_w + 2 * $margin_x}]
set die_h    [expr {$core_h + 2 * $margin_y}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
source $::env(TRACKS_TCL)

# ===== Pins =================================================================
# Every pin sits on every second track of its layer, as near as it can get to
# the place its interface asks for

proc tracks {layer axis step} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set result {}
  set index 0
  foreach position $positions {
    if {$index % $step == 0} {
      lappend result [list $layer [expr {$position / $::dbu}]]
    }
    incr index
  }
  return $result
}

proc claim {edge wanted} {
  upvar #0 free_$edge free
  set best -1
  set distance 1e9
  set index 0
  foreach slot $free {
    set gap [expr {abs([lindex $slot 1] - $wanted)}]
    if {$gap < $distance} {
      set best $index
      set distance $gap
    }
    incr index
  }
  if {$best < 0} {
    error "no free track left on the $edge edge"
  }
  set slot [lindex $free $best]
  set free [lreplace $free $best $best]
  return $slot
}

proc put_pin {name edge slot} {
  lassign $slot layer position
  set thickness [expr {[[$::tech findLayer $layer] getWidth] / $::dbu}]
  set length $::env(PIN_LENGTH_UM)
  set inset [expr {$length / 2}]
  switch $edge {
    west  { set location [list $inset $position];                       set size [list $length $thickness] }
    east  { set location [list [expr {$::die_w - $inset}] $position];   set size [list $length $thickness] }
    south { set location [list $position $inset];                       set size [list $thickness $length] }
    north { set location [list $position [expr {$::die_h - $inset}]];   set size [list $thickness $length] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Bits of a port bus, lowest first
proc bus {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set pin [$bterm getName]
    if {$pin eq $name} {
      return [list $pin]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $pin -> bit]} {
      lappend bits [list $bit $pin]
    }
  }
  set result {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend result [lindex $entry 1]
  }
  return $result
}

set edge_layers $::env(EDGE_PIN_LAYERS)
foreach edge {west east} {
  set free_$edge {}
  foreach layer $edge_layers {
    set free_$edge [concat [set free_$edge] [tracks $layer y 2]]
  }
}
set free_south [tracks $::env(END_PIN_LAYER) x 2]

set core_x0 $margin_x
set core_y0 $margin_y
set slice_h [expr {$core_h / 2}]
set bit_pitch [expr {$slice_h / $::env(BIT_ROWS)}]

proc bit_row_y {slice row} {
  return [expr {$::core_y0 + $slice * $::slice_h + ($row + 0.5) * $::bit_pitch}]
}

# ----- West and east edges: each slice beside its own rows ------------------

# Operand bits enter at the row of their weight; controls share the rows
# above the widest operand register
set data_buses   {west_a west_b west_d west_c}
set control_rows {30 50}

foreach slice {0 1} {
  foreach name $data_buses {
    set bits [bus $name]
    set width [expr {[llength $bits] / 2}]
    for {set bit 0} {$bit < $width} {incr bit} {
      set pin [lindex $bits [expr {$slice * $width + $bit}]]
      put_pin $pin west [claim west [bit_row_y $slice $bit]]
    }
  }

  set controls {}
  foreach bterm [$block getBTerms] {
    set name [regsub {\[\d+\]$} [$bterm getName] {}]
    if {[string match west_* $name] && $name ni $data_buses && $name ni $controls} {
      lappend controls $name
    }
  }
  set control_pins {}
  foreach name [lsort $controls] {
    set bits [bus $name]
    set width [expr {[llength $bits] / 2}]
    lappend control_pins {*}[lrange $bits [expr {$slice * $width}] [expr {($slice + 1) * $width - 1}]]
  }
  lassign $control_rows first last
  set step [expr {double($last - $first) / [llength $control_pins]}]
  set index 0
  foreach pin $control_pins {
    put_pin $pin west [claim west [bit_row_y $slice [expr {$first + $index * $step}]]]
    incr index
  }

  set bits [bus east_p]
  for {set bit 0} {$bit < 48} {incr bit} {
    put_pin [lindex $bits [expr {$slice * 48 + $bit}]] east [claim east [bit_row_y $slice $bit]]
  }
  put_pin [lindex [bus east_pattern_detect] $slice]  east [claim east [bit_row_y $slice 48]]
  put_pin [lindex [bus east_pattern_bdetect] $slice] east [claim east [bit_row_y $slice 49]]
}

# ----- South and north edges: each north pin over its south partner ---------

proc put_end_pins {pins from to} {
  set count [llength $pins]
  set index 0
  foreach pin $pins {
    set fraction [expr {$count == 1 ? $from : $from + ($to - $from) * $index / ($count - 1.0)}]
    set slot [claim south [expr {$::core_x0 + $fraction * $::core_w}]]
    put_pin $pin south $slot
    if {[regsub {^south_} $pin north_ partner] || [regsub {^scan_in} $pin scan_out partner]} {
      put_pin $partner north $slot
    }
    incr index
  }
}

# The clock enters at the middle, scan chains in eight even columns
put_end_pins clk 0.5 0.5
set chains [bus scan_in]
set index 0
foreach pin $chains {
  put_end_pins [list $pin] [expr {($index + 0.5) / [llength $chains]}] 0
  incr index
}
put_end_pins $::env(SCAN_ENABLE_PORT) 0.52 0.52
put_end_pins south_rst_n 0.47 0.47

# A and B cascades over the input banks, the configuration bus and read
# return in the middle, debug chain and P cascade over the ALU and P banks
set configuration {}
foreach field {valid op broadcast hops slice word strb data} {
  lappend configuration {*}[bus south_cfg_$field]
}
put_end_pins [bus south_a] 0.02 0.12
put_end_pins [bus south_b] 0.13 0.19
put_end_pins $configuration 0.21 0.45
put_end_pins [concat [bus south_rdata_valid] [bus south_rdata]] 0.55 0.67
put_end_pins [bus south_debug] 0.69 0.81
put_end_pins [bus south_p] 0.83 0.98

set unplaced {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
      lappend unplaced [$bterm getName]
    }
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}

# ===== Tap cells ============================================================

tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# ===== Report ===============================================================

set column_w [expr {$die_w + $::env(BUFFER_COLUMNS_UM)}]
set column_h [expr {$stacked * $die_h + $tiles * $::env(CHANNEL_UM)}]
set channel [open $out/reports/3_floorplan.txt w]
puts $channel [format "%-26s %10.1f um2" "cell area" $cell_area]
puts $channel [format "%-26s %10.3f x %.3f um" "core" $core_w $core_h]
puts $channel [format "%-26s %10.3f x %.3f um" "outline" $die_w $die_h]
puts $channel [format "%-26s %10d" "rows" $rows]
puts $channel [format "%-26s %10.1f %%" "utilization" [expr {100 * $cell_area / ($core_w * $core_h)}]]
puts $channel [format "%-26s %10.1f x %.1f um" "segment column estimate" $column_w $column_h]
puts $channel [format "%-26s %10.2f" "column aspect" [expr {$column_h / $column_w}]]
close $channel

save_design $out/3_floorplan.odb
