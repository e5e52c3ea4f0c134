# ---------------------------------------------------------------------------
# segment_clocks_pass_north_run_low.tcl : north trunk run starting below the root
# ---------------------------------------------------------------------------
# A good input, on which the check must pass. The north half's connection
# from the root's pin route is drawn again 0.2 um south of the root cell's
# middle, so the north M7 run starts there and crosses the middle, as a
# route for another root placement can lay it. The wire that came up from
# below to the old connection now ends where the pin route joins it.
# expect: ^trunk north half +[0-9.]+ um
source flow/segment/tracks.tcl
source flow/segment/trunk.tcl
set dbu [$block getDefUnits]
set trunk [lindex [dict get [spine_parts $block] trunk] 0]
set x_track [dict get [spine_tracks $block] trunk]
set root_box [[[$trunk getFirstOutput] getInst] getBBox]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]

# A route whose trunk already runs on one M7 wire across the root's middle
# (the 24-slice segment's) has the geometry as built and is checked as it is
foreach run [vertical_runs $trunk [expr {round($::env(SEGMENT_SPINE_MIN_RUN_UM) * $dbu)}]] {
  lassign $run x low high
  if {$x == $x_track && $low < $root_y && $high > $root_y} {
    puts [format "trunk M7 run from %.3f to %.3f um crosses the root cell's middle at %.3f um as routed, no edit" \
      [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [expr {double($root_y) / $dbu}]]
    return
  }
}

# Lowest M7 run on the trunk's track above the root's middle
set north {}
foreach run [vertical_runs $trunk [expr {round($::env(SEGMENT_SPINE_MIN_RUN_UM) * $dbu)}]] {
  lassign $run x low
  if {$x == $x_track && $low > $root_y && ($north eq "" || $low < [lindex $north 1])} {
    set north $run
  }
}
if {$north eq ""} {
  error "no M7 run of [$trunk getName] above the root's middle"
}
set layer [[ord::get_db_tech] findLayer $::env(SEGMENT_CLOCK_WIRE_LAYER)]
set join [expr {[lindex $north 1] + [$layer getWidth] / 2}]
set start [expr {$root_y - round(0.2 * $dbu)}]
set shift [expr {$join - $start}]

# The wire's paths as decoded. A patch's offsets come back from the
# decoder only through reference arguments, which Tcl cannot pass, so they
# are read from the four data words at the patch's own index.
set wire [$trunk getWire]
set paths {}
set decoder [odb::dbWireDecoder]
$decoder begin $wire
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
  switch -- $opcode \
    $odb::dbWireDecoder_PATH {
      lappend paths [list [$decoder getLayer] [$decoder getWireType] {}]
    } $odb::dbWireDecoder_POINT {
      lset paths end 2 [concat [lindex $paths end 2] [list [list point {*}[$decoder getPoint]]]]
    } $odb::dbWireDecoder_TECH_VIA {
      lset paths end 2 [concat [lindex $paths end 2] [list [list via [$decoder getTechVia]]]]
    } $odb::dbWireDecoder_RECT {
      set index [$decoder getJunctionId]
      set offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
      lset paths end 2 [concat [lindex $paths end 2] [list [list rect {*}$offsets]]]
    } default {
      error "[$trunk getName]: wire opcode $opcode is not handled by this edit"
    }
}

# Points above the root cell and up to the north run's foot belong to the
# north half's connection and move south by the shift. A path that comes
# up from below the cell to that connection ends instead at the highest
# point that another path still joins it at.
set kept {}
foreach path $paths {
  foreach item [lindex $path 2] {
    lassign $item kind x y
    if {$kind eq "point" && !($y > [$root_box yMax] && $y <= $join)} {
      lappend kept [list $x $y]
    }
  }
}
set before [wire_shapes $wire]
odb::dbWire_destroy $wire
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $trunk]
foreach path $paths {
  lassign $path path_layer type items
  set points [lmap item $items {expr {[lindex $item 0] eq "point" ? [lrange $item 1 2] : [continue]}}]
  set low [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
  $encoder newPath $path_layer $type
  foreach item $items {
    switch [lindex $item 0] {
      point {
        lassign $item - x y
        if {$y > [$root_box yMax] && $y <= $join} {
          if {$low <= [$root_box yMax]} {
            set joined [lmap point $kept {
              expr {[lindex $point 0] == $x && [lindex $point 1] >= $low && $point ni $points ? [lindex $point 1] : [continue]}
            }]
            set y [tcl::mathfunc::max [expr {$y - $shift}] {*}$joined]
          } else {
            set y [expr {$y - $shift}]
          }
        }
        $encoder addPoint $x $y
      }
      via {
        $encoder addTechVia [lindex $item 1]
      }
      rect {
        $encoder addRect {*}[lrange $item 1 end]
      }
    }
  }
}
$encoder end

set after [wire_shapes [$trunk getWire]]
puts [format "root cell middle y %.3f um, north run foot %.3f to %.3f um" \
  [expr {double($root_y) / $dbu}] [expr {double($join) / $dbu}] [expr {double($start) / $dbu}]]
foreach shape $before {
  if {$shape ni $after} {
    puts "before: $shape"
  }
}
foreach shape $after {
  if {$shape ni $before} {
    puts "after:  $shape"
  }
}
set crossing 0
foreach run [vertical_runs $trunk 1] {
  lassign $run x low high
  if {$x == $x_track} {
    puts [format "trunk M7 run x %.3f y %.3f to %.3f um" [expr {double($x) / $dbu}] \
      [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
    set below [expr {double($root_y - $low) / $dbu}]
    incr crossing [expr {$below >= 0.1 && $below <= 0.3 && $high > $root_y}]
  }
}
if {$crossing != 1} {
  error "no trunk run starts 0.1 to 0.3 um below the root's middle after the edit"
}
