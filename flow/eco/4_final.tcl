# ---------------------------------------------------------------------------
# 4_final.tcl : fill, final database, DEF and parasitics of the ECO
# ---------------------------------------------------------------------------
source [file dirname [info script]]/../segment/setup.tcl
source [file dirname [info script]]/../segment/report.tcl
open_design $out/eco_3_route.odb $::env(SEGMENT_REPAIR_CORNERS)
set ::clock_tree_built 1
read_constraints $::env(SEGMENT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ===== Filler cells =========================================================

# Only the sites that the ECO's cells left free are empty
filler_placement -prefix ECO_FILLER_ $::env(SEGMENT_FILL_CELLS)
check_placement -verbose
global_connect

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

save_design $out/6_final.odb
write_def $out/6_final.def.tmp
file rename -force $out/6_final.def.tmp $out/6_final.def

# ===== Reports ==============================================================

extract_parasitics -ext_model_file $::env(SEGMENT_RCX_RULES)
write_spef $out/6_final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/6_final.spef
}
report_stage $out/reports/eco_4_final.txt "Propagated clocks, extracted parasitics, after the ECO."
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/eco_4_final_electrical.txt
report_cells $out/reports/eco_4_final_cells.txt

set violations 0
set channel [open $out/reports/eco_2_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set channel [open $out/reports/eco_4_final_cells.txt a]
puts $channel [format "%-28s %9d" "router violations" $violations]
puts $channel [format "%-28s %9d" "unrouted nets" $unrouted]
close $channel
if {$violations > 0 || $unrouted > 0} {
  puts "WARNING: $violations router violations, $unrouted unrouted nets"
}
