# ---------------------------------------------------------------------------
# 4_pdn.tcl : segment power grid joining the tiles' supply pins
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
open_design $out/3_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# ===== Supplies =============================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===== Strap positions ======================================================

# A pair of M7 straps stands over the middle of each port-buffer column, and
# the pairs between them share the width evenly, so every tile's M6 supply
# pins are crossed at about the pitch asked for
lassign $::env(SEGMENT_M7_STRAP) width spacing pitch
set core [$block getCoreArea]
set tile_master [[ord::get_db] findMaster $::env(SEGMENT_TILE_TOP)]
set tile_box {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    set tile_box [$inst getBBox]
    break
  }
}
set west_middle [expr {([$core xMin] + [$tile_box xMin]) / 2.0 / $dbu}]
set east_middle [expr {([$tile_box xMax] + [$core xMax]) / 2.0 / $dbu}]
set track [expr {double([[$tech findLayer M7] getPitch]) / $dbu}]
set pairs [expr {max(1, round(($east_middle - $west_middle) / $pitch))}]
set pitch [expr {round(($east_middle - $west_middle) / $pairs / $track) * $track}]
set pair_width [expr {2 * $width + $spacing}]
set offset [expr {$west_middle - [$core xMin] / double($dbu) - $pair_width / 2}]

# ===== Segment grid =========================================================

# Rails of the strip, the channels and the port-buffer columns, doubled on
# M2 as in the kit's own grid, rise to the M7 straps. A stack from M1 leaves
# its V1 cuts without an M2 end cap, which signal vias beside them break
# (V1.S.3). Narrow via stacks keep most M3 to M6 tracks under the straps
# free for the port wires. Their cuts stand at the pitch that the tiles'
# M6 to M7 vias use: at the default pitch the V6 cuts of each stack were
# 34 nm apart, against the 45 nm of V6.S.1-2-3 (3,270 markers in run S4).
set rail $::env(SEGMENT_RAIL_WIDTH_UM)
define_pdn_grid -name segment -voltage_domains CORE -pins M7
add_pdn_stripe -grid segment -layer M1 -width $rail -followpins
add_pdn_stripe -grid segment -layer M2 -width $rail -followpins
add_pdn_stripe -grid segment -layer M7 -width $width -spacing $spacing -pitch $pitch \
  -offset $offset -extend_to_boundary
add_pdn_connect -grid segment -layers {M1 M2}
add_pdn_connect -grid segment -layers {M2 M7} -max_columns $::env(SEGMENT_RAIL_VIA_CUTS) \
  -cut_pitch $::env(SEGMENT_M67_CUT_PITCH)

# ===== Tiles ================================================================

# The straps cross each tile and land on its M6 supply pins
define_pdn_grid -name tiles -macro -cells $::env(SEGMENT_TILE_TOP) -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $::env(SEGMENT_M67_CUT_PITCH)

pdngen

# ===== Pin lanes ============================================================

# A via stack from the rails to a strap leaves M3 to M6 pads in the rows
# next to a tile's north or south edge, on the M5 tracks on which the
# cascade and bus links cross the channel straight from pin to pin. The
# router could not detour in a channel of four rows (170 of 179 violations
# in the first detailed route lay there), so each stack within a tile's x
# span and within SEGMENT_PIN_LANE_UM of its edges is removed. Those rails
# are then fed from the stacks under the port-buffer columns' straps.
set lane [expr {round($::env(SEGMENT_PIN_LANE_UM) * $dbu)}]
set lanes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set box [$inst getBBox]
  lappend lanes [list [$box xMin] [$box xMax] [expr {[$box yMax]}] [expr {[$box yMax] + $lane}]]
  lappend lanes [list [$box xMin] [$box xMax] [expr {[$box yMin] - $lane}] [expr {[$box yMin]}]]
}

proc stack_layer {box} {
  if {[$box isVia]} {
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    return [[$via getBottomLayer] getName]
  }
  return [[$box getTechLayer] getName]
}

set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[stack_layer $box] ni {M2 M3 M4 M5 M6} || (![$box isVia] && [stack_layer $box] eq "M2")} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach area $lanes {
        lassign $area x_min x_max y_min y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}

# ===== Check ================================================================

set report [open $out/reports/4_pdn.txt w]
puts $report [format "%-28s %d pairs, %.3f um pitch, first at %.3f um" "M7 straps" \
  [expr {$pairs + 1}] $pitch [expr {[$core xMin] / double($dbu) + $offset}]]
puts $report [format "%-28s %d" "stack shapes in pin lanes" $removed]
close $report
check_power_grid -net VDD
check_power_grid -net VSS

save_design $out/4_pdn.odb
