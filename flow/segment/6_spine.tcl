# ---------------------------------------------------------------------------
# 6_spine.tcl : tile clock pins balanced at SS and FF by threshold swaps
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

# Both corners at once: the tile clock pins must lie within the bound at
# each, and a balance made at SS alone left them 4.9 ps apart at SS but
# 20.7 ps at FF in run S8. The clk tree has no generated clock, so a session
# of two corners gives each the arrivals that a session of one would.
open_design $out/6_route.odb $::env(SEGMENT_REPAIR_CORNERS)
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/6_route.spef
}
set ::clock_tree_built 1
read_constraints $::env(SEGMENT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(SEGMENT_REPAIR_DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(SEGMENT_TILE_TOP)"] -filter "name == clk"]
if {[llength $tile_pins] != $::env(SEGMENT_TILES)} {
  error "[llength $tile_pins] tile clock pins, $::env(SEGMENT_TILES) tiles"
}

# A pin's arrival at one corner, halfway between early and late, read from
# report_arrival: the pin's arrival properties take the latest of all
# corners and the earliest of all corners
proc middle {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin], $corner: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc spreads {} {
  set result {}
  foreach corner $::env(SEGMENT_REPAIR_CORNERS) {
    set middles [lmap pin $::tile_pins {middle $pin $corner}]
    dict set result $corner [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  }
  return $result
}

# The worse corner decides, and the sum of both breaks a tie
proc cost {spreads} {
  set values [dict values $spreads]
  return [list [tcl::mathfunc::max {*}$values] [::tcl::mathop::+ {*}$values]]
}

proc better {a b} {
  lassign $a worst_a sum_a
  lassign $b worst_b sum_b
  return [expr {$worst_a < $worst_b - 0.2 || (abs($worst_a - $worst_b) <= 0.2 && $sum_a < $sum_b - 0.2)}]
}

proc format_spreads {spreads} {
  return [join [lmap {corner value} $spreads {format "%s %5.1f ps" $corner $value}] ", "]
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

# ===== Balance ==============================================================
# A spine cell swapped for another threshold keeps its footprint and pins,
# so its routed wires and the parasitics read above stand. The feed runs
# beside the trunk's south half, whose wires thus differ from the north
# half's, and wire and cell delay scale apart from SS to FF; each step takes
# the one swap that narrows the worse corner's spread most.

set spine_cells [lmap inst [$block getInsts] {
  expr {[regexp {^clock_spine_[0-9]+$} [$inst getName]] ? $inst : [continue]}
}]
if {[llength $spine_cells] == 0} {
  error "no spine cells"
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set report [open $out/reports/6_spine.txt w]
puts $report "Tile clock pin spread at SS and FF on extracted parasitics, arrivals halfway between early and late\n"
set spreads [spreads]
set current [cost $spreads]
puts $report [format "%-24s %s" "start" [format_spreads $spreads]]

# A single swap at a time stopped 0.3 ps short at FF in run S12, so the
# whole choice is searched first: each cell's swap alone is timed, the
# changes are taken as additive, and spine_search.py tries every
# combination of thresholds (3^14 at 14 tiles). The choice is then timed
# again and refined one swap at a time below.
proc arrivals {} {
  set result {}
  foreach corner $::env(SEGMENT_REPAIR_CORNERS) {
    dict set result $corner [lmap pin $::tile_pins {middle $pin $corner}]
  }
  return $result
}
proc corners_json {values} {
  set parts {}
  dict for {corner list} $values {
    lappend parts [format {"%s": [%s]} $corner [join [lmap x $list {format %.4f $x}] ,]]
  }
  return "\{[join $parts ,]\}"
}
set base [arrivals]
set deltas {}
foreach inst $spine_cells {
  set original [$inst getMaster]
  set options {}
  foreach master [flavours $original] {
    $inst swapMaster $master
    set now [arrivals]
    set change {}
    foreach corner $::env(SEGMENT_REPAIR_CORNERS) {
      dict set change $corner [lmap x [dict get $now $corner] y [dict get $base $corner] {expr {$x - $y}}]
    }
    lappend options [format {"%s": %s} [$master getName] [corners_json $change]]
  }
  $inst swapMaster $original
  lappend deltas [format {"%s": {%s}} [$inst getName] [join $options ,]]
}
set model_file $out/reports/6_spine_model.json
set channel [open $model_file w]
puts $channel [format {{"base": %s, "deltas": {%s}}} [corners_json $base] [join $deltas ,]]
close $channel
set choice [exec python3 [file dirname [info script]]/spine_search.py $model_file]
foreach line [split [string trim $choice] "\n"] {
  if {[lindex $line 0] eq "spread"} {
    puts $report [format "%-24s %s (model)" "searched choice" [lrange $line 1 end]]
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "spine_search.py: $line names no spine cell or master"
  }
  puts $report [format "  %-22s %s to %s" $name [[$inst getMaster] getName] $master_name]
  $inst swapMaster $master
}
set searched [spreads]
if {[better [cost $searched] $current]} {
  set spreads $searched
  set current [cost $spreads]
  puts $report [format "%-24s %s" "searched choice, timed" [format_spreads $spreads]]
} else {
  # The model's choice timed worse than the start: back to the start
  foreach inst $spine_cells {
    $inst swapMaster [$db findMaster [dict get $before [$inst getName]]]
  }
  set spreads [spreads]
  puts $report [format "%-24s %s, not taken" "searched choice, timed" [format_spreads $searched]]
}
for {set step 0} {$step < $::env(SEGMENT_TRIM_STEPS) && [lindex $current 0] > $::env(SEGMENT_TRIM_SPREAD_PS)} {incr step} {
  set best {}
  set best_cost $current
  set best_spreads $spreads
  foreach inst $spine_cells {
    set original [$inst getMaster]
    foreach master [flavours $original] {
      $inst swapMaster $master
      set trial_spreads [spreads]
      set trial [cost $trial_spreads]
      if {[better $trial $best_cost]} {
        set best [list $inst $master]
        set best_cost $trial
        set best_spreads $trial_spreads
      }
    }
    $inst swapMaster $original
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst master
  puts $report [format "  %-22s %s to %s, %s" [$inst getName] [[$inst getMaster] getName] \
    [$master getName] [format_spreads $best_spreads]]
  $inst swapMaster $master
  set spreads [spreads]
  set current [cost $spreads]
}
puts $report [format "%-24s %s" "end" [format_spreads $spreads]]
close $report
puts [read [open $out/reports/6_spine.txt]]

# ===== Check ================================================================
# Swaps alone: a cell that changed footprint, or came or went, stops the stage

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the balance added $name"
  }
  set old [$db findMaster [dict get $before $name]]
  set new [$inst getMaster]
  if {[$old getWidth] != [$new getWidth]} {
    error "$name changed footprint, [$old getName] to [$new getName]"
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "the balance removed cells"
}

save_design $out/6_spine.odb
