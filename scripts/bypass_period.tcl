# ---------------------------------------------------------------------------
# bypass_period.tcl : least clock period of each bypass setting at SS
# ---------------------------------------------------------------------------
source flow/tile/setup.tcl
open_design $::env(CHECK_DB)

# Every external delay of the bypass mode is fixed in ps, so a setting's
# worst slack moves one for one with the period, and one timing update at
# the functional period gives its least period
set bypass_period 1176

# Routed tile with its extracted parasitics where CHECK_SPEF names them,
# read ahead of the constraints so that the port budgets count from the
# extracted tree's mean arrival; otherwise placement estimates
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/tile_bypass.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc constraints/tile_bypass.sdc
  estimate_parasitics -placement
}

# Depth bits as config_q[1:0] AREG, [2] BREG ... [7] PREG; QN holds the inverse
set rated {1 1 1 1 1 1 1 0}
set settings {
  "rated"        {}
  "AREG = 1"     {0 1 1 0}
  "AREG = 0"     {0 0 1 0}
  "BREG = 0"     {2 0}
  "CREG = 0"     {3 0}
  "DREG = 0"     {4 0}
  "ADREG = 0"    {5 0}
  "MREG = 0"     {6 0}
  "PREG = 0"     {7 0}
  "all bypassed" {0 0 1 0 2 0 3 0 4 0 5 0 6 0 7 0}
}

proc depth_pins {bit} {
  return [get_pins "*config_q_reg\[$bit\]/QN"]
}

puts [format "%-14s %12s %12s  %s" setting "slack ps" "period ps" endpoint]
set results {}
foreach {name changes} $settings {
  set values {}
  for {set bit 0} {$bit < 8} {incr bit} {
    dict set values $bit [expr {$bit == 0 ? 0 : 1}]
  }
  foreach {bit value} $changes {
    dict set values $bit $value
  }
  dict for {bit value} $values {
    set_case_analysis [expr {1 - $value}] [depth_pins $bit]
  }
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set slack [get_property $path slack]
  set period [expr {10 * int(ceil((1176 - $slack) / 10.0))}]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "%-14s %12.1f %12d  %s" $name $slack $period $endpoint]
  lappend results $name $period
  dict for {bit value} $values {
    unset_case_analysis [depth_pins $bit]
  }
}

# With every depth free, as the bypass mode has it
set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
set slack [get_property $path slack]
puts [format "%-14s %12.1f %12d  %s" "depths free" $slack \
  [expr {10 * int(ceil((1176 - $slack) / 10.0))}] [get_full_name [get_property $path endpoint]]]
puts [format "worst hold slack with depths free %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -format full_clock_expanded -digits 1
