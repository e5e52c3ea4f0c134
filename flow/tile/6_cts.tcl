# ---------------------------------------------------------------------------
# 6_cts.tcl : clock tree, timing repair at SS and FF
# ---------------------------------------------------------------------------
source flow/tile/setup.tcl
source flow/tile/report.tcl
source flow/tile/repair.tcl
open_design $out/5_stitch.odb $::env(REPAIR_CORNERS)
read_sdc constraints/tile_func.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set_dont_use $::env(REPAIR_DONT_USE)

# ===== Clock tree ===========================================================

# The platform estimates clock wires at 51 ohm/um; the tree runs on M5
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set options {}
if {!$::env(CLOCK_DUMMY_LOADS)} {
  lappend options -dont_use_dummy_load
}
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_buffer $::env(CLOCK_LEAF_BUFFER) \
  -repair_clock_nets {*}$options
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement

report_cts -out_file $out/reports/6_cts_tree.txt
foreach corner [sta::scenes] {
  report_clock_latency -scenes $corner >> $out/reports/6_cts_tree.txt
}
report_clock_skew >> $out/reports/6_cts_tree.txt

# ===== Port budgets from the tree ===========================================
# The budgets count from the mean clock arrival, which the constraints read
# with a reference pin once the tree is built

set ::clock_tree_built 1
read_sdc constraints/tile_func.sdc
set_propagated_clock [all_clocks]
report_groups $out/reports/6_cts_before_repair.txt "Propagated clocks, placement parasitics, before repair."

# ===== Repair ===============================================================

repair_modes
detailed_placement
check_placement -verbose
global_connect

# ===== Reports ==============================================================

estimate_parasitics -placement
report_groups $out/reports/6_cts.txt "Propagated clocks, placement parasitics, after repair."
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_cts_electrical.txt
report_cells $out/reports/6_cts_cells.txt

save_design $out/6_cts.odb
