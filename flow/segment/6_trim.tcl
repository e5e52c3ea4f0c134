# ---------------------------------------------------------------------------
# 6_trim.tcl : strip and cfg_clk delay chains trimmed on extracted parasitics
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocks.tcl

# Trimmed at SS alone, as the chains were balanced
open_design $out/6_route.odb
set ::clock_tree_built 1
read_constraints $::env(SEGMENT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(SEGMENT_REPAIR_DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]

# ===== Parasitics ===========================================================
# The chains were balanced on placement estimates, which put the tile pins
# 43 ps late on average in run S6. Added cells are not routed yet and are
# timed without wire.

extract_parasitics -ext_model_file $::env(SEGMENT_RCX_RULES)
write_spef $out/6_trim_before.spef
read_spef $out/6_trim_before.spef

# ===== Targets ==============================================================

set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(SEGMENT_TILE_TOP)"] -filter "name == clk"]
set insertion [tile_insertion $::env(SEGMENT_TILE_LIB)]
set strip_pins [clock_pins clk u_strip.*]
set bridge_pins [clock_pins clk u_strip.u_bridge.*]
set config_pins [clock_pins cfg_clk]

proc tile_registers {} {
  return [expr {[mean_arrival $::tile_pins] + ([dict get $::insertion min] + [dict get $::insertion max]) / 2}]
}

proc bridge_registers {} {
  return [mean_arrival $::bridge_pins]
}

# ===== Trim =================================================================
# Each step takes whichever single change brings the registers' mean nearest
# its target: another size for one buffer of the chain, or one more buffer
# of any size among the root's loads.

proc chain_cells {name} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[string match ${name}_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# A buffer between the root net and its loads, placed among the loads, so
# that it drives the short net to them and not the long wire from the tap
proc add_trim_buffer {root name master} {
  set loads [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set x 0
  set y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  set index 0
  while {[$::block findInst [format "%s_%02d" $name $index]] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $::block $master [format "%s_%02d" $name $index]]
  set net [odb::dbNet_create $::block [format "%s_%02d_out" $name $index]]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm connect $net
  }
  [$inst findITerm A] connect $root
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trim {root name pins target_proc report} {
  set masters [lmap name_of_master $::env(SEGMENT_TRIM_BUFFERS) {$::db findMaster $name_of_master}]
  set offset [expr {[mean_arrival $pins] - [$target_proc]}]
  puts $report [format "%-24s start %+7.1f ps, %d buffers" $name $offset [llength [chain_cells $name]]]
  for {set step 0} {$step < $::env(SEGMENT_TRIM_STEPS)} {incr step} {
    if {abs($offset) <= $::env(SEGMENT_TRIM_TOLERANCE_PS)} {
      break
    }
    set best {}
    set best_offset $offset
    foreach inst [chain_cells $name] {
      set original [$inst getMaster]
      foreach master $masters {
        if {$master eq $original} {
          continue
        }
        $inst swapMaster $master
        set trial [expr {[mean_arrival $pins] - [$target_proc]}]
        if {abs($trial) < abs($best_offset)} {
          set best [list $inst $master]
          set best_offset $trial
        }
      }
      $inst swapMaster $original
    }
    if {$offset < 0} {
      foreach master $masters {
        set inst [add_trim_buffer $root $name $master]
        set trial [expr {[mean_arrival $pins] - [$target_proc]}]
        remove_delay $root $inst
        if {abs($trial) < abs($best_offset)} {
          set best [list added $master]
          set best_offset $trial
        }
      }
    }
    if {$best eq ""} {
      break
    }
    if {[lindex $best 0] eq "added"} {
      set inst [add_trim_buffer $root $name [lindex $best 1]]
      puts $report [format "  %-22s added %s, %+7.1f ps" [$inst getName] [[$inst getMaster] getName] $best_offset]
    } else {
      lassign $best inst master
      puts $report [format "  %-22s %s to %s, %+7.1f ps" [$inst getName] [[$inst getMaster] getName] \
        [$master getName] $best_offset]
      $inst swapMaster $master
    }
    set offset [expr {[mean_arrival $pins] - [$target_proc]}]
  }
  puts $report [format "%-24s end   %+7.1f ps, %d buffers" $name $offset [llength [chain_cells $name]]]
  return $offset
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set report [open $out/reports/6_trim.txt w]
puts $report "Clock trim at SS on extracted parasitics\n"

# ===== Spine balance ========================================================
# The router still jogs some trunk nets between M7 tracks over M6, and in
# run S7 the tiles under nodes 08 to 13 came 13 ps before the rest. A spine
# cell swapped for another threshold keeps its footprint and pins, so its
# routed wires stand. Each step takes the one swap that narrows the spread
# of the tile pins most.

proc pin_spread {} {
  set middles [lmap pin $::tile_pins {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
  }]
  return [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
}

proc flavours {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem]} {
    return {}
  }
  set found {}
  foreach tag {L R SL} {
    set other [$::db findMaster $stem$tag]
    if {$other ne "NULL" && $other ne $master && [llength [get_lib_cells -quiet */$stem$tag]] > 0} {
      lappend found $other
    }
  }
  return $found
}

set spine_cells [lmap inst [$block getInsts] {
  expr {[regexp {^clock_spine_[0-9]+$} [$inst getName]] ? $inst : [continue]}
}]
set spread [pin_spread]
puts $report [format "%-24s start %7.1f ps" "tile pin spread" $spread]
for {set step 0} {$step < $::env(SEGMENT_TRIM_STEPS) && $spread > $::env(SEGMENT_TRIM_SPREAD_PS)} {incr step} {
  set best {}
  set best_spread $spread
  foreach inst $spine_cells {
    set original [$inst getMaster]
    foreach master [flavours $original] {
      $inst swapMaster $master
      set trial [pin_spread]
      if {$trial < $best_spread - 0.2} {
        set best [list $inst $master]
        set best_spread $trial
      }
    }
    $inst swapMaster $original
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst master
  puts $report [format "  %-22s %s to %s, %7.1f ps" [$inst getName] [[$inst getMaster] getName] \
    [$master getName] $best_spread]
  $inst swapMaster $master
  set spread [pin_spread]
}
puts $report [format "%-24s end   %7.1f ps\n" "tile pin spread" $spread]

# ===== Chains ===============================================================

puts $report "Delay chains, offsets from the target\n"
set strip_root [[[$block findInst clock_strip_tap] findITerm Y] getNet]
trim $strip_root clock_strip_delay $strip_pins tile_registers $report

# The cfg_clk registers follow the bridge's clk registers, which the strip's
# trim has just moved
trim [root_net cfg_clk] clock_config_delay $config_pins bridge_registers $report
close $report
puts [read [open $out/reports/6_trim.txt]]

# ===== Legalize =============================================================
# Only the changed cells move into place

set moved {}
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend moved $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
join_strip
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
puts "trim: [llength $moved] cells changed or added: $moved"

save_design $out/6_trim.odb
