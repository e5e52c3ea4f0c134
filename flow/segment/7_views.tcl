# ---------------------------------------------------------------------------
# 7_views.tcl : timing view or constraints of the routed segment
# ---------------------------------------------------------------------------
# One corner (VIEW_CORNER) or one mode (VIEW_MODE) a session: with several
# corners loaded, every view would take the slow corner's clock to output,
# and constraints read into one session would mix the modes' clocks.
source [file dirname [info script]]/setup.tcl
set views $out/views
file mkdir $views
set ::clock_tree_built 1

if {[info exists ::env(VIEW_MODE)]} {

  # ===== Constraints of one mode ============================================
  # Written as the timer holds them, with each port budget counted from the
  # clock pin nearest the mean arrival, so they read without the sign-off
  # command's helpers

  set mode $::env(VIEW_MODE)
  open_design $out/6_final.odb
  read_spef $out/6_final.spef
  read_constraints constraints/segment_$mode.sdc
  set_propagated_clock [all_clocks]

  set view $views/$::env(SEGMENT_TOP)_$mode.sdc
  write_sdc -no_timestamp $view.tmp
  file rename -force $view.tmp $view

} else {

  # ===== Timing view at one corner ==========================================

  set corner $::env(VIEW_CORNER)
  open_design $out/6_final.odb [list $corner]

  # The segment's drivers stay out of the view: the clock port's driver
  # would count into every arc
  set timing_view 1
  read_constraints $::env(SEGMENT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $out/6_final.spef

  # The source latency of the clocks is the device's to add
  set_clock_latency -source 0 [all_clocks]

  set view $views/$::env(SEGMENT_TOP)_$corner.lib
  write_timing_model -library_name $::env(SEGMENT_TOP)_$corner -cell_name $::env(SEGMENT_TOP) $view.tmp
  file rename -force $view.tmp $view
}
