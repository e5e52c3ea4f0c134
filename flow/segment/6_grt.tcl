# ---------------------------------------------------------------------------
# 6_grt.tcl : global route on M2 to M7, repair on routed parasitics
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl
open_design $out/6_cts.odb $::env(SEGMENT_REPAIR_CORNERS)
set_dont_use $::env(SEGMENT_REPAIR_DONT_USE)
set ::clock_tree_built 1
read_constraints $::env(SEGMENT_SDC)
set_propagated_clock [all_clocks]

# ===== Global route =========================================================

set_routing_layers -signal $::env(SEGMENT_MIN_ROUTING_LAYER)-$::env(SEGMENT_MAX_ROUTING_LAYER) \
  -clock $::env(SEGMENT_MIN_CLOCK_LAYER)-$::env(SEGMENT_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(SEGMENT_MIN_ROUTING_LAYER)-$::env(SEGMENT_TRUNK_LAYER_BELOW) \
  $::env(SEGMENT_ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(SEGMENT_CLOCK_WIRE_LAYER) 0

# The global router leaves the tiles' keep-out out of its capacity (it ran
# the clock spine on M5 across the tiles), so those layers get none there
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set_global_routing_region_adjustment \
    [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \
    -layer [[$box getTechLayer] getName] -adjustment 1.0
}

# The clock trunk keeps to M7 over its whole length: the east column gets
# no M5, and M7, which holds only the straps and the trunk, keeps its whole
# capacity. In run S4 the router took M5 for the trunk's south half, which
# it shares with the feed, and tiles 0 to 7 were clocked about 30 ps after
# tiles 8 to 13.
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

# Overflow stops the stage
global_route -congestion_report_file $out/reports/6_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage $out/reports/6_grt_before_repair.txt "Propagated clocks, global route parasitics, before repair."

# ===== Repair ===============================================================
# Nets that repair and legalization change are routed again

global_route -start_incremental
set scan_enable [get_ports $::env(SEGMENT_SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable
repair_timing -setup -hold -hold_margin $::env(SEGMENT_HOLD_MARGIN_PS) -repair_tns 100 \
  -max_buffer_percent $::env(SEGMENT_MAX_BUFFER_PCT)
join_strip
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/6_grt_congestion_repair.rpt
global_connect

# ===== Reports ==============================================================

estimate_parasitics -global_routing
report_stage $out/reports/6_grt.txt "Propagated clocks, global route parasitics, after repair."
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_grt_electrical.txt
report_cells $out/reports/6_grt_cells.txt

save_design $out/6_grt.odb
