# ---------------------------------------------------------------------------
# 7_handoff.tcl : bypass timing view or mode constraints of the tile
# ---------------------------------------------------------------------------
# One corner (VIEW_CORNER) or one mode (VIEW_MODE) a session, written to
# VIEW_FILE: with several corners loaded, every view would take the slow
# corner's clock to output, and constraints read into one session would mix
# the modes' clocks.
source flow/tile/setup.tcl
set ::clock_tree_built 1
set view $::env(VIEW_FILE)
file mkdir [file dirname $view]

# A constraint that matches nothing is an error, not a warning
proc read_constraints {file} {
  tee -variable log -quiet [list read_sdc $file]
  if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $log line]} {
    error "$file: $line"
  }
}

if {[info exists ::env(VIEW_MODE)]} {

  # ===== Constraints of one mode ============================================
  # Written as the timer holds them, with each port budget counted from the
  # clock pin nearest the mean arrival, so they read without the sign-off
  # command's helpers

  open_design $out/6_final.odb
  read_spef $out/6_final.spef
  read_constraints constraints/tile_$::env(VIEW_MODE).sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $view.tmp

} else {

  # ===== Bypass timing view at one corner ===================================
  # Every depth attribute is free, so the view keeps the combinational arcs
  # of bypassed registers that the functional view cuts by case analysis

  set corner $::env(VIEW_CORNER)
  open_design $out/6_final.odb [list $corner]

  # The bypass constraints drive every input, the clock port too, and the
  # clock port's driver would count into every arc. They are read with
  # set_driving_cell turned into a no-op, as for the segment's views.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_constraints constraints/tile_bypass.sdc
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  read_spef $out/6_final.spef

  # The source latency of the clock is the segment's to add
  set_clock_latency -source 0 [all_clocks]

  write_timing_model -library_name $::env(TILE_TOP)_bypass_$corner -cell_name $::env(TILE_TOP) $view.tmp
}

file rename -force $view.tmp $view
