# ---------------------------------------------------------------------------
# 6_final.tcl : filler cells, final database, DEF and parasitics
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl
open_design $out/6_reroute.odb $::env(SEGMENT_REPAIR_CORNERS)
set ::clock_tree_built 1
read_constraints $::env(SEGMENT_SDC)
set_propagated_clock [all_clocks]

# The router's own reports list each remaining violation once: the full
# route's, and the ECO reroute's where it ran (it routes the whole database
# again, so its report replaces the full route's)
set violations 0
set drc_report $out/reports/6_route_drc.rpt
if {[llength $::env(SEGMENT_REROUTE_NETS)] > 0} {
  set drc_report $out/reports/6_reroute_drc.rpt
}
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# ===== Filler cells =========================================================

filler_placement $::env(SEGMENT_FILL_CELLS)
check_placement -verbose
global_connect

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# The database and DEF are written before extraction, which drops the
# router's patches
save_design $out/6_final.odb
write_def $out/6_final.def.tmp
file rename -force $out/6_final.def.tmp $out/6_final.def

# ===== Reports ==============================================================

extract_parasitics -ext_model_file $::env(SEGMENT_RCX_RULES)
write_spef $out/6_final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/6_final.spef
}
report_stage $out/reports/6_route.txt "Propagated clocks, extracted parasitics."
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_route_electrical.txt
report_cells $out/reports/6_route_cells.txt

set channel [open $out/reports/6_route_cells.txt a]
puts $channel [format "%-28s %9d" "router violations" $violations]
puts $channel [format "%-28s %9d" "unrouted nets" $unrouted]
close $channel
if {$violations > 0 || $unrouted > 0} {
  puts "WARNING: $violations router violations, $unrouted unrouted nets"
}
