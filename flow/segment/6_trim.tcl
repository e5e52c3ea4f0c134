# ---------------------------------------------------------------------------
# 6_trim.tcl : strip and cfg_clk trees trimmed by threshold swaps, extracted parasitics
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocks.tcl

# Trimmed at SS alone, as the chains were balanced, on the spine that
# 6_spine.tcl balanced at both corners
open_design $out/6_spine.odb
set ::clock_tree_built 1
read_constraints $::env(SEGMENT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(SEGMENT_REPAIR_DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]

# ===== Parasitics ===========================================================
# The chains were balanced on placement estimates, which put the tile pins
# 43 ps late on average in run S6. The routed parasitics come from a session
# of their own: extraction drops the router's patches from the database,
# which run S8 saved with 9,539 minimum-area markers.

read_spef $out/6_route.spef

# ===== Targets ==============================================================

set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(SEGMENT_TILE_TOP)"] -filter "name == clk"]
set insertion [tile_insertion $::env(SEGMENT_TILE_LIB)]
set strip_pins [clock_pins clk u_strip.*]
set bridge_pins [clock_pins clk u_strip.u_bridge.*]
set config_pins [clock_pins cfg_clk]

proc tile_registers {} {
  return [expr {[mean_arrival $::tile_pins] + ([dict get $::insertion min] + [dict get $::insertion max]) / 2}]
}

# The cfg_clk tree is mostly delay buffers, whose delay falls further from
# SS to FF than that of the clk spine's long wires, so cfg_clk set level
# with the bridge at SS comes early at FF. Set level, run S8's crossings
# from cfg_clk into the bridge missed hold at FF by 2.0 ps after the ECO.
proc bridge_registers {} {
  return [expr {[mean_arrival $::bridge_pins] + $::env(SEGMENT_CONFIG_OFFSET_PS)}]
}

# ===== Trim =================================================================
# Every change is a threshold swap, which keeps the cell's footprint and
# pins, so the routed wires stand and nothing is routed again: resized and
# added buffers left opens that a full route had to mend, and that route
# could not pass the kept trunk (run S8's first hold ECO, DRT-0255). The
# swaps are made at the root of each tree alone, so that every register of
# the tree moves together: run S11's trim, free to swap any buffer of the
# strip's tree, left its registers 65.9 ps apart at SS. Each step takes the
# one swap, of the cells at the root, that brings the registers' mean
# nearest its target.

# The cells at a tree's root: the root net's driver and the chain of
# buffers that follows it while each net has one load, down to the first
# buffer whose net fans out
proc root_cells {root} {
  set cells [list [[$root getFirstOutput] getInst]]
  set net $root
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $cells
}

proc trim {root name pins target_proc report} {
  set cells [root_cells $root]
  foreach inst $cells {
    dict set ::trim_cells [$inst getName] 1
  }
  set offset [expr {[mean_arrival $pins] - [$target_proc]}]
  puts $report [format "%-24s start %+7.1f ps, %d cells at the root" $name $offset [llength $cells]]
  for {set step 0} {$step < $::env(SEGMENT_TRIM_STEPS)} {incr step} {
    if {abs($offset) <= $::env(SEGMENT_TRIM_TOLERANCE_PS)} {
      break
    }
    set best {}
    set best_offset $offset
    foreach inst $cells {
      set original [$inst getMaster]
      foreach master [flavours $original] {
        $inst swapMaster $master
        set trial [expr {[mean_arrival $pins] - [$target_proc]}]
        if {abs($trial) < abs($best_offset) - 0.1} {
          set best [list $inst $master]
          set best_offset $trial
        }
      }
      $inst swapMaster $original
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst master
    puts $report [format "  %-40s %s to %s, %+7.1f ps" [$inst getName] [[$inst getMaster] getName] \
      [$master getName] $best_offset]
    $inst swapMaster $master
    set offset [expr {[mean_arrival $pins] - [$target_proc]}]
  }
  puts $report [format "%-24s end   %+7.1f ps" $name $offset]
  return $offset
}

set trim_cells {}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set report [open $out/reports/6_trim.txt w]
puts $report "Clock trim at SS on extracted parasitics\n"

# Other thresholds of a cell's master, of the same footprint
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

# ===== Strip and cfg_clk trees =============================================

puts $report "Strip and cfg_clk trees, offsets from the target\n"
set strip_root [[[$block findInst clock_strip_tap] findITerm Y] getNet]
trim $strip_root strip_clk $strip_pins tile_registers $report

# The cfg_clk registers follow the bridge's clk registers, which the strip's
# trim has just moved
trim [root_net cfg_clk] cfg_clk $config_pins bridge_registers $report
close $report
puts [read [open $out/reports/6_trim.txt]]

# ===== Check ================================================================
# Swaps at the roots alone: a cell that changed footprint, or came or
# went, or a changed cell below a root stops the stage

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the trim added $name"
  }
  set old [$db findMaster [dict get $before $name]]
  set new [$inst getMaster]
  if {[$old getWidth] != [$new getWidth]} {
    error "$name changed footprint, [$old getName] to [$new getName]"
  }
  if {$old ne $new && ![dict exists $trim_cells $name]} {
    error "the trim changed $name, below a tree's root"
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "the trim removed cells"
}

save_design $out/6_trim.odb
