# ---------------------------------------------------------------------------
# mode_timing.tcl : worst slack of a stage in one mode, SS and FF
# ---------------------------------------------------------------------------
source flow/tile/setup.tcl
open_design $::env(MODE_DB) {SS FF}
set ::clock_tree_built 1
read_sdc constraints/tile_$::env(MODE).sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(MODE_SPEF)] && $::env(MODE_SPEF) ne ""} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(MODE_SPEF)
  }
} else {
  estimate_parasitics -global_routing
}

set report [open $::env(MODE_OUT) w]
puts $report "mode $::env(MODE), [file tail $::env(MODE_DB)]"

# ===== Worst slack by corner ================================================

foreach corner {SS FF} {
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    set end [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : ""}]
    puts $report [format "%-3s %-5s %8s  %s" $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack $end]
  }
}

# ===== Clock gate enables ===================================================

set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~ICG*"] -filter "lib_pin_name==ENA"]
set worst 1e9
foreach pin $enables {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
if {$worst < 1e9} {
  puts $report [format "gate enables setup %8.1f  %s" $worst $worst_pin]
}

# ===== Port chains ==========================================================

set paths [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay max -group_path_count 1]
if {[llength $paths]} {
  set path [lindex $paths 0]
  puts $report [format "port to port setup %8.1f  %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
