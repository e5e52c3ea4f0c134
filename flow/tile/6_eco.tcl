# ---------------------------------------------------------------------------
# 6_eco.tcl : threshold swaps on the routed tile's last setup misses
# ---------------------------------------------------------------------------
source flow/tile/setup.tcl
source flow/tile/report.tcl
open_design $out/6_routed.odb $::env(REPAIR_CORNERS)

# The constraints follow the parasitics, so that the port budgets count
# from the mean arrival of the extracted trees, as in sign-off
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/6_routed.spef
}
set ::clock_tree_built 1
read_sdc constraints/tile_func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}

# ===== Threshold swaps ======================================================
# Repair stops once every path meets at global route, so routing leaves the
# worst paths a fraction of a ps either side of zero (-0.1 ps in run T10).
# A cell swapped for its SLVT twin keeps its footprint and pins, so the
# routed wires stand and only the layout's implant layers change. The
# resizer's own threshold move crashes on a routed database here, so each
# round swaps the cells of the worst path. The bypass mode follows with its
# depth attributes free.

# Only cells whose twin has a Liberty view at every corner: the kit gives
# its flops in LVT alone
proc slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL" || [llength [get_lib_cells -quiet */${stem}SL]] < [llength [sta::scenes]]} {
    return NULL
  }
  return $twin
}

proc swap_worst {mode} {
  for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $path slack]
    if {$slack >= $::env(ECO_SETUP_MARGIN_PS)} {
      break
    }
    set count 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set twin [slvt_twin [$inst getMaster]]
      if {$twin ne "NULL" && ![$inst isFixed]} {
        $inst swapMaster $twin
        incr count
      }
    }
    puts [format "%s round %d: slack %.1f ps, %d cells swapped" $mode $round $slack $count]
    if {$count == 0} {
      break
    }
  }
}

swap_worst func

foreach bit {0 1 2 3 4 5 6 7} {
  unset_case_analysis [get_pins "*config_q_reg\[$bit\]/QN"]
}
read_sdc constraints/tile_bypass.sdc
set_propagated_clock [all_clocks]
swap_worst bypass
read_sdc constraints/tile_func.sdc
set_propagated_clock [all_clocks]

# Anything but a swap within one footprint stops the stage
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the ECO added $name"
  }
  set old [dict get $before $name]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "$name changed footprint, [$old getName] to [$new getName]"
  }
  lappend swapped "$name [$old getName] [$new getName]"
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "the ECO removed cells"
}

set channel [open $out/reports/6_eco.txt w]
puts $channel "Threshold swaps on the routed tile\n"
foreach line $swapped {
  puts $channel [format "%-52s %-26s %s" {*}$line]
}
puts $channel "\n[llength $swapped] cells swapped"
close $channel
puts [read [open $out/reports/6_eco.txt]]

save_design $out/6_final.odb
write_def $out/6_final.def.tmp
file rename -force $out/6_final.def.tmp $out/6_final.def

# ===== Reports ==============================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/6_final.spef
}
report_groups $out/reports/6_eco_groups.txt "Propagated clocks, extracted parasitics, after the threshold swaps."
report_cells $out/reports/6_eco_cells.txt
