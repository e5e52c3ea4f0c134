# ---------------------------------------------------------------------------
# 6_eco.tcl : hold repair of the routed segment by threshold swaps
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl
open_design $out/6_trim.odb $::env(SEGMENT_REPAIR_CORNERS)

# ===== Parasitics ===========================================================
# The routed clock wires differ from the estimates that the clock trees were
# balanced on, which left the strip's clk to cfg_clk registers short of hold
# at SS in run S5. The repair reads the routed database's parasitics, which
# threshold swaps leave as they are, and the constraints follow them so that
# the port budgets count from the extracted trees.

foreach corner [sta::scenes] {
  read_spef -corner $corner $out/6_route.spef
}
set ::clock_tree_built 1
read_constraints $::env(SEGMENT_SDC)
set_propagated_clock [all_clocks]
report_stage $out/reports/6_eco_before.txt "Propagated clocks, extracted parasitics, before the ECO."

# ===== Threshold swaps ======================================================
# Buffers added for hold had to be routed again with every other net, and
# that route could not pass the trunk kept from its own route (run S8's first
# hold ECO stopped with DRT-0255). The data cells of the worst hold path
# swap to a slower threshold instead, which keeps their footprint and wires,
# while setup keeps its margin; a round that would break setup is undone.
# Run S8's crossings from cfg_clk into the bridge kept -3.5 ps at FF once
# no data cell was left to slow.

set db [ord::get_db]
set block [ord::get_db_block]

proc slower_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem tag]} {
    return NULL
  }
  set slower [expr {$tag eq "SL" ? "L" : "R"}]
  set twin [$::db findMaster $stem$slower]
  if {$twin eq "NULL" || [llength [get_lib_cells -quiet */$stem$slower]] < [llength [sta::scenes]]} {
    return NULL
  }
  return $twin
}

proc worst_slack {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}
set report [open $out/reports/6_eco.txt w]
puts $report "Hold repair by threshold swaps, extracted parasitics\n"
set setup_floor [expr {min([worst_slack max], $::env(SEGMENT_ECO_SETUP_FLOOR_PS))}]
set skipped {}
for {set round 0} {$round < $::env(SEGMENT_ECO_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
  set path {}
  foreach candidate $paths {
    if {[get_property $candidate slack] >= $::env(SEGMENT_ECO_HOLD_MARGIN_PS)} {
      break
    }
    if {[get_full_name [get_property $candidate endpoint]] ni $skipped} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} {
    break
  }
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set swapped {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match clock_* [$inst getName]] || [$inst isFixed]} {
      continue
    }
    set twin [slower_twin [$inst getMaster]]
    if {$twin ne "NULL"} {
      lappend swapped [list $inst [$inst getMaster]]
      $inst swapMaster $twin
    }
  }
  set after [worst_slack min]
  if {[llength $swapped] == 0 || [worst_slack max] < $setup_floor} {
    foreach entry $swapped {
      lassign $entry inst master
      $inst swapMaster $master
    }

    # Where no data cell is left to slow, the buffer that clocks the
    # capturing register may take a faster threshold instead, as long as
    # setup keeps its margin and no hold path gets worse
    set capture [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    set clock_net [[$capture findITerm CLK] getNet]
    set buffer [expr {$clock_net eq "NULL" ? "NULL" : [[$clock_net getFirstOutput] getInst]}]
    set faster NULL
    if {$buffer ne "NULL" && [regexp {^(.*_ASAP7_75t_)(R|L)$} [[$buffer getMaster] getName] -> stem tag]} {
      set name_of_faster $stem[expr {$tag eq "R" ? "L" : "SL"}]
      if {[llength [get_lib_cells -quiet */$name_of_faster]] >= [llength [sta::scenes]]} {
        set faster [$::db findMaster $name_of_faster]
      }
    }
    set hold_before [worst_slack min]
    if {$faster ne "NULL"} {
      set original [$buffer getMaster]
      $buffer swapMaster $faster
      if {[worst_slack max] < $setup_floor || [worst_slack min] < $hold_before} {
        $buffer swapMaster $original
      } else {
        puts $report [format "round %2d: %s at %.1f ps, clock buffer %s faster, worst hold now %.1f ps" \
          $round $endpoint $slack [$buffer getName] [worst_slack min]]
        continue
      }
    }
    lappend skipped $endpoint
    puts $report [format "round %2d: %s at %.1f ps, left (no swap that keeps setup)" $round $endpoint $slack]
    continue
  }
  puts $report [format "round %2d: %s at %.1f ps, %d cells slower, worst hold now %.1f ps" \
    $round $endpoint $slack [llength $swapped] $after]
}

# ===== Output port setup margin ============================================
# Setup at the segment's output ports is judged here and in sign-off on the
# tiles' timing views, which flat timing through the tiles' netlists found
# optimistic: in run S14 tile 13's path from its clock pin to its
# north_a[2] pin took 411.5 ps flat against the view's 399.9 ps, and the
# port missed its budget by 3.6 ps flat while the views gave +0.04 ps. The
# port buffer of each output whose setup slack at SS lies below
# SEGMENT_ECO_PORT_MARGIN_PS takes the faster threshold, as long as hold
# keeps its margin and gets no worse.

proc faster_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem tag]} {
    return NULL
  }
  set faster $stem[expr {$tag eq "R" ? "L" : "SL"}]
  set twin [$::db findMaster $faster]
  if {$twin eq "NULL" || [llength [get_lib_cells -quiet */$faster]] < [llength [sta::scenes]]} {
    return NULL
  }
  return $twin
}

puts $report "\nOutput port setup margin, $::env(SEGMENT_ECO_PORT_MARGIN_PS) ps\n"
set hold_floor [expr {min([worst_slack min], $::env(SEGMENT_ECO_HOLD_MARGIN_PS))}]
set port_swaps 0
# The ports and their slack are read before any swap: a swap leaves the
# path objects of an earlier search stale
set short {}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {$slack >= $::env(SEGMENT_ECO_PORT_MARGIN_PS)} {
    break
  }
  lappend short [list [get_full_name [get_property $path endpoint]] $slack]
}
foreach entry $short {
  lassign $entry port slack
  set net [[$block findBTerm $port] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  set original [$buffer getMaster]
  set twin [faster_twin $original]
  if {$twin eq "NULL"} {
    puts $report [format "  %-20s %6.1f ps, %s has no faster twin" $port $slack [$buffer getName]]
    continue
  }
  $buffer swapMaster $twin
  set now [get_property [lindex [find_timing_paths -path_delay max -to [get_ports $port]] 0] slack]
  if {[worst_slack min] < $hold_floor} {
    $buffer swapMaster $original
    puts $report [format "  %-20s %6.1f ps, %s left (hold)" $port $slack [$buffer getName]]
    continue
  }
  incr port_swaps
  puts $report [format "  %-20s %6.1f ps to %6.1f ps, %s %s to %s" $port $slack $now [$buffer getName] \
    [$original getName] [$twin getName]]
}
puts $report [format "%d port buffers faster" $port_swaps]

# Anything but a swap within one footprint stops the stage
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the ECO added $name"
  }
  set old [dict get $before $name]
  if {$old ne [$inst getMaster]} {
    if {[$old getWidth] != [[$inst getMaster] getWidth]} {
      error "$name changed footprint"
    }
    incr changed
  }
}
puts $report [format "\n%d cells swapped, worst hold %.1f ps, worst setup %.1f ps" $changed \
  [worst_slack min] [worst_slack max]]
close $report
puts [read [open $out/reports/6_eco.txt]]

report_stage $out/reports/6_eco_after.txt "Propagated clocks, extracted parasitics, after the ECO."
save_design $out/6_eco.odb
