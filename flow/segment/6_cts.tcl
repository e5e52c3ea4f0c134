# ---------------------------------------------------------------------------
# 6_cts.tcl : timing repair at SS and FF on the built clock trees
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl
open_design $out/6_clock.odb $::env(SEGMENT_REPAIR_CORNERS)
set_dont_use $::env(SEGMENT_REPAIR_DONT_USE)
set_routing_layers -signal $::env(SEGMENT_MIN_ROUTING_LAYER)-$::env(SEGMENT_MAX_ROUTING_LAYER) \
  -clock $::env(SEGMENT_MIN_CLOCK_LAYER)-$::env(SEGMENT_MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(SEGMENT_CLOCK_WIRE_LAYER)

# ===== Port budgets from the tree ===========================================
# The budgets count from the mean clock arrival, which the constraints read
# with a reference pin once the tree is built

set ::clock_tree_built 1
read_constraints $::env(SEGMENT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage $out/reports/6_cts_before_repair.txt "Propagated clocks, placement parasitics, before repair."

# ===== Repair ===============================================================

# Each port's net, from the pin to its own buffer, is left alone by every
# repair from here on, so that a hold buffer goes behind the port buffer
# and not between it and the pin (151 south ports had one there in run S4)
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    [$bterm getNet] setDoNotTouch true
  }
}

# scan_en is held in this mode, so its case is lifted while its fanout to
# the strip and the tiles is repaired
set scan_enable [get_ports $::env(SEGMENT_SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable

repair_timing -setup -hold -hold_margin $::env(SEGMENT_HOLD_MARGIN_PS) -repair_tns 100 \
  -max_buffer_percent $::env(SEGMENT_MAX_BUFFER_PCT)
join_strip
detailed_placement
check_placement -verbose
global_connect

# ===== Reports ==============================================================

estimate_parasitics -placement
report_stage $out/reports/6_cts.txt "Propagated clocks, placement parasitics, after repair."
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_cts_electrical.txt
report_cells $out/reports/6_cts_cells.txt

save_design $out/6_cts.odb
