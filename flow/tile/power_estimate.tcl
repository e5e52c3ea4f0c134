# ---------------------------------------------------------------------------
# power_estimate.tcl : workload power of a tile stage, for judging changes
# ---------------------------------------------------------------------------
# Not a sign-off figure. The activity is a sign-off run's, applied by net
# name; nets that the candidate adds take the activity propagated from the
# annotated ones.
source flow/tile/setup.tcl
source flow/tile/report.tcl

foreach lib $::env(TT_LIBS) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)
source $::env(RC_TCL)

set ::clock_tree_built 1
read_sdc constraints/tile_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
  read_spef $::env(ESTIMATE_SPEF)
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
}
namespace eval ::so {}
source $::env(ESTIMATE_ACTIVITY)

# ===== Groups by cell name ==================================================

proc cell_group {name} {
  switch -glob -- $name {
    clkbuf* - clkload* - delaybuf* - clone* { return "clock tree buffers" }
    hold*                                  { return "hold buffers" }
    delay_*                                { return "hold delay cells" }
    input*                                 { return "input port buffers" }
    output*                                { return "output port buffers" }
    *rebuffer* - split* - *_buf* - place* - wire* - load_slew* { return "placement buffers" }
    default                                { return "design cells" }
  }
}

set totals {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set group [cell_group [get_full_name $inst]]
  if {[string match "*clk*" [get_full_name $inst]] && $group eq "design cells"} {
    set group "clock tree buffers"
  }
  dict incr counts $group
  if {![dict exists $totals $group]} {
    dict set totals $group 0.0
  }
  dict set totals $group [expr {[dict get $totals $group] + [lindex $power 3]}]
}

set report [open $::env(ESTIMATE_OUT) w]
set sum 0.0
foreach group [lsort [dict keys $totals]] {
  set mw [expr {[dict get $totals $group] * 1e3}]
  set sum [expr {$sum + $mw}]
  puts $report [format "%-24s %7d %9.4f mW" $group [dict get $counts $group] $mw]
}
puts $report [format "%-24s %7s %9.4f mW" total "" $sum]
close $report
report_power > $::env(ESTIMATE_OUT).full
