# ---------------------------------------------------------------------------
# 6_eco.tcl : hold repair of the routed segment on extracted parasitics
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/trunk.tcl
open_design $out/6_trim.odb $::env(SEGMENT_REPAIR_CORNERS)
set_dont_use $::env(SEGMENT_REPAIR_DONT_USE)
set ::clock_tree_built 1
read_constraints $::env(SEGMENT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SEGMENT_MIN_ROUTING_LAYER)-$::env(SEGMENT_MAX_ROUTING_LAYER) \
  -clock $::env(SEGMENT_MIN_CLOCK_LAYER)-$::env(SEGMENT_MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# ===== Parasitics ===========================================================
# The routed clock wires differ from the estimates that the clock tree was
# balanced on, which left the strip's clk to cfg_clk registers short of hold
# at SS in run S5. Repair reads the extracted parasitics; the nets that it
# adds are estimated from placement.

estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(SEGMENT_RCX_RULES)
write_spef $out/6_eco_before.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/6_eco_before.spef
}
report_stage $out/reports/6_eco_before.txt "Propagated clocks, extracted parasitics, before the ECO."

# ===== Repair ===============================================================

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

repair_timing -hold -hold_margin $::env(SEGMENT_ECO_HOLD_MARGIN_PS) \
  -max_buffer_percent $::env(SEGMENT_ECO_MAX_BUFFER_PCT)

# Only the added buffers move into place: every routed cell stays put
set added {}
set fixed {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
join_strip
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# ===== Route ================================================================
# An incremental route of the nets on the added buffers left guides that
# missed the pins of untouched nets, and the router stopped. Every signal
# net but the clock spine's is routed again instead, with the settings of
# the first global route.

set spine [spine_nets $block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && $net ni $spine} {
    odb::dbWire_destroy [$net getWire]
  }
}

set_global_routing_layer_adjustment $::env(SEGMENT_MIN_ROUTING_LAYER)-$::env(SEGMENT_TRUNK_LAYER_BELOW) \
  $::env(SEGMENT_ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(SEGMENT_CLOCK_WIRE_LAYER) 0
set dbu [$block getDefUnits]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set_global_routing_region_adjustment \
    [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \
    -layer [[$box getTechLayer] getName] -adjustment 1.0
}
set core [$block getCoreArea]
set tile_right [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SEGMENT_TILE_TOP)} {
    set tile_right [expr {max($tile_right, [[$inst getBBox] xMax])}]
  }
}
set_global_routing_region_adjustment \
  [list [expr {double($tile_right) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
        [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]] \
  -layer $::env(SEGMENT_TRUNK_BLOCKED_LAYER) -adjustment 1.0
global_route -congestion_report_file $out/reports/6_eco_congestion.rpt -verbose

detailed_route -output_drc $out/reports/6_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(SEGMENT_ROUTE_ITERATIONS)
check_antennas -report_file $out/reports/6_eco_antennas.txt

set channel [open $out/reports/6_eco.txt w]
puts $channel [format "%-28s %d" "buffers added" [llength $added]]
close $channel

save_design $out/6_eco.odb
