# ---------------------------------------------------------------------------
# 1_patch.tcl : functional ECO of the routed segment's netlist
# ---------------------------------------------------------------------------
# The patched RTL's synthesis and the released synthesis are compared cone
# by cone: a register, clock gate or tile input whose fan-in differs, or a
# register that is new, gets its cone copied from the patched netlist into
# the released final database, with its leaves on the registers, ports and
# tiles that the database already holds. A copied cone whose structure
# equals the released input of some register takes that register's net in
# the database, hold delay cells included. Gates left without loads are
# swept. New cells go into filler sites beside their logic, every released
# cell staying where it is.
source [file dirname [info script]]/../segment/setup.tcl
source [file dirname [info script]]/../segment/trunk.tcl
source [file dirname [info script]]/netlist.tcl

set base $::env(ECO_BASE_DIR)
open_design $base/6_final.odb $::env(SEGMENT_REPAIR_CORNERS)
set ::clock_tree_built 1
read_constraints $::env(SEGMENT_SDC)
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] {
  read_spef -corner $corner $base/6_final.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $out/reports/eco_1_patch.txt w]

# ===== Netlist difference ===================================================

read_netlist released $base/1_synth.v
read_netlist patched $out/1_synth.v
set released_roots [netlist_roots released]
set patched_roots [netlist_roots patched]

set changed {}
dict for {root net} $patched_roots {
  set number [signature patched $net]
  if {![dict exists $released_roots $root] || [signature released [dict get $released_roots $root]] != $number} {
    dict set changed $root $net
  }
}

set new_state {}
foreach name [lsort [array names patched_cell]] {
  if {[netlist_holds_state $patched_cell($name)] && ![info exists released_cell($name)]} {
    lappend new_state $name
  }
}
foreach name [array names released_cell] {
  if {[netlist_holds_state $released_cell($name)] && ![info exists patched_cell($name)]} {
    error "eco: register $name of the released netlist is gone from the patched one"
  }
}
puts $report "changed roots [dict size $changed], new registers [llength $new_state]"
dict for {root net} $changed {
  puts $report "  root $root"
}

# ===== Database objects =====================================================

# Instance names with brackets inside carry escapes in the database
proc db_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [regsub -all {([][])} $name {\\\1}]]
  }
  return $inst
}

proc unique_name {kind name} {
  set block [ord::get_db_block]
  set candidate $name
  set count 0
  while {[expr {$kind eq "inst" ? [db_inst $candidate] : [$block findNet $candidate]}] ne "NULL"} {
    set candidate "${name}_eco[incr count]"
  }
  return $candidate
}

set created_insts {}
set created_nets {}
set touched_nets {}

# Brackets inside a name carry escapes, as the database writes them
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [unique_name net [regsub -all {([][])} $name {\\\1}]]]
  lappend ::created_nets [$net getName]
  return $net
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    $iterm disconnect
    dict set ::touched_nets [$old getName] 1
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] 1
}

# The net that an input port drives inside the segment: the output of its
# port buffer, the port's only load
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set loads [[$bterm getNet] getITerms]
  set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco: port $port does not drive a port buffer alone"
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: port buffer of $port has no output net"
}

proc state_net {name pin} {
  set inst [db_inst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    connect $iterm [new_net $name.$pin]
  }
  return [$iterm getNet]
}

# ===== New registers ========================================================

# Scan flops from the start, as the flow swaps them after synthesis
set flop_from $::env(SEGMENT_SCAN_FLOP_FROM)
set flop_to $::env(SEGMENT_SCAN_FLOP_TO)
foreach name $new_state {
  set master $patched_cell($name)
  if {![string match $flop_from* $master]} {
    error "eco: new state cell $name is a $master, not a flop that has a scan twin"
  }
  set scan_master [$db findMaster [string map [list $flop_from $flop_to] $master]]
  set inst [odb::dbInst_create $block $scan_master $name]
  lappend created_insts $name
}

# ===== Cones ================================================================

# Released register inputs by cone number, with their nets in the database.
# Tile inputs are left out: their nets run to the tiles' pins, and a new
# load on one would reroute the whole net across the strip.
set reuse {}
dict for {root net} $released_roots {
  if {[string match port:* $root]} {
    continue
  }
  set pin [lindex [split $root /] end]
  set inst [db_inst [string range $root 0 end-[expr {[string length $pin] + 1}]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set number [signature released $net]
  set db_net [[$inst findITerm $pin] getNet]
  if {$db_net ne "NULL" && ![dict exists $reuse $number]} {
    dict set reuse $number $db_net
  }
}

proc copy_net {net} {
  global patched_cell patched_pins patched_driver copied reuse db
  if {[info exists copied($net)]} {
    return $copied($net)
  }
  set number [signature patched $net]
  if {[dict exists $reuse $number]} {
    set copied($net) [dict get $reuse $number]
    puts $::report "  reused [$copied($net) getName] for $net"
    return $copied($net)
  }
  if {[string match const_* $net]} {
    error "eco: constant $net in a changed cone"
  }
  lassign $patched_driver($net) name pin
  if {$name eq "port"} {
    set copied($net) [port_net $pin]
    return $copied($net)
  }
  if {[netlist_holds_state $patched_cell($name)]} {
    set copied($net) [state_net $name $pin]
    return $copied($net)
  }
  set master [$db findMaster $patched_cell($name)]
  set inst [odb::dbInst_create [ord::get_db_block] $master [unique_name inst [regsub -all {([][])} $name {\\\1}]]]
  lappend ::created_insts [$inst getName]
  foreach {cell_pin cell_net} $patched_pins($name) {
    if {[[$master findMTerm $cell_pin] getIoType] eq "OUTPUT"} {
      set copied($cell_net) [new_net $cell_net]
      connect [$inst findITerm $cell_pin] $copied($cell_net)
    }
  }
  foreach {cell_pin cell_net} $patched_pins($name) {
    if {[[$master findMTerm $cell_pin] getIoType] eq "INPUT"} {
      connect [$inst findITerm $cell_pin] [copy_net $cell_net]
    }
  }
  return $copied($net)
}

set old_nets {}
dict for {root net} $changed {
  if {[string match port:* $root]} {
    error "eco: output port [string range $root 5 end] changed, which this script does not patch"
  }
  set pin [lindex [split $root /] end]
  set name [string range $root 0 end-[expr {[string length $pin] + 1}]]
  set iterm [[db_inst $name] findITerm $pin]
  set old [$iterm getNet]
  set new [copy_net $net]
  if {$old ne $new} {
    connect $iterm $new
    if {$old ne "NULL"} {
      lappend old_nets $old
    }
  }
}

# ===== Dead gates ===========================================================

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
      return 1
    }
  }
  return 0
}

set removed_insts {}
while {[llength $old_nets] > 0} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[has_loads $net]} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    continue
  }
  set inst [[lindex $drivers 0] getInst]
  set master [$inst getMaster]
  if {[netlist_holds_state [$master getName]] || [$master isBlock] || [$inst isFixed]} {
    continue
  }
  set inputs {}
  set outputs {}
  set live 0
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
      incr live [has_loads $pin_net]
    } else {
      lappend inputs $pin_net
    }
  }
  if {$live > 0} {
    continue
  }
  lappend removed_insts "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  foreach output $outputs {
    dict unset touched_nets [$output getName]
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  foreach input $inputs {
    dict set touched_nets [$input getName] 1
    lappend old_nets $input
  }
}
foreach line $removed_insts {
  puts $report "  removed $line"
}

# ===== Placement targets ====================================================

# A new cell's target is the mean of the places of the cells that it
# shares a net with; nets of scan enable and clock trees are left out
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set targets {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach name $created_insts {
    set inst [db_inst $name]
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $targets $other_name]} {
          lappend points [dict get $targets $other_name]
        } elseif {[lsearch -exact $created_insts $other_name] < 0 && [$other_inst isPlaced]} {
          if {[[$other_inst getMaster] isBlock]} {
            set pin_box [$other getBBox]
            lappend points [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] \
              [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]]
          } else {
            lappend points [cell_centre $other_inst]
          }
        }
      }
    }
    if {[llength $points] > 0} {
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set targets $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
foreach name $created_insts {
  if {![dict exists $targets $name]} {
    error "eco: $name has no placed neighbour to go beside"
  }
}

# ===== Clock and scan of the new flops ======================================

# The clock root that a clock net comes from, through buffers; a clock gate
# on the way makes it gated
proc clock_root {net} {
  for {set level 0} {$level < 40} {incr level} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Layers above the ECO's top routing layer, which it leaves as they are
set top_level [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
proc above_top {net} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "wire"} {
      set layer [[ord::get_db_tech] findLayer [lindex $shape 1]]
      if {[$layer getRoutingLevel] > $::top_level} {
        return 1
      }
    } else {
      set via [find_via [ord::get_db_block] [lindex $shape 1]]
      if {[[$via getTopLayer] getRoutingLevel] > $::top_level} {
        return 1
      }
    }
  }
  return 0
}

# The scan input that a flop's output reaches through buffers
proc next_scan_input {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  set found {}
  for {set level 0} {$level < 8 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "eco: [$flop getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

set strip_prefix "$::env(SEGMENT_STRIP_INSTANCE)."
set scan_inputs {}
foreach name $new_state {
  lassign [dict get $targets $name] tx ty
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {[string first $strip_prefix [$inst getName]] != 0 || [lsearch -exact $created_insts [$inst getName]] >= 0 ||
        ![string match $flop_to* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [cell_centre $inst] x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {[clock_root $clock_net] ne "clk" || [above_top $clock_net]} {
      continue
    }
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco: no ungated clk flop of the strip for $name"
  }
  set inst [db_inst $name]
  connect [$inst findITerm CLK] [[$best findITerm CLK] getNet]
  connect [$inst findITerm SE] [[$best findITerm SE] getNet]
  set next [next_scan_input $best]
  set chain_net [$next getNet]
  connect [$inst findITerm SI] $chain_net
  connect $next [[$inst findITerm QN] getNet]
  lappend scan_inputs [$inst findITerm SI] $next
  puts $report "  $name: clock [[[$best findITerm CLK] getNet] getName], scan after [$best getName] before [[$next getInst] getName]/[[$next getMTerm] getName]"
}

# ===== Placement ============================================================

# Fillers by row, each row's fillers in x order
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [list [$row getOrient] $x [[$row getSite] getWidth] [[$row getSite] getHeight]]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend fillers $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
}
dict for {y list} $fillers {
  dict set fillers $y [lsort -integer -index 0 $list]
}

# Clock buffers and gates by row. Their clock nets stay held while the ECO
# routes, and a new cell that abuts one can leave its pin without access
# past the held clock wire over it (run E4: a short on M2 between the
# cfg_clk root net and an input of a copied READY cone), so new cells keep
# ECO_CLOCK_CLEAR_SITES sites from them in their row and the rows beside.
set clock_cells {}
foreach inst [$block getInsts] {
  set clock_output 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_output 1
    }
  }
  if {$clock_output} {
    set box [$inst getBBox]
    dict lappend clock_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set removed_fillers {}

# Boxes where a marker of the ECO's route came back in two rounds at the
# same place, from 3_check.tcl. No new cell covers one, since the marker
# lies at one of its pins, whose access the held wires over it block.
set avoid {}
if {[file exists $out/eco_avoid.txt]} {
  set channel [open $out/eco_avoid.txt]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line ne ""} {
      lappend avoid $line
    }
  }
  close $channel
}
puts $report "boxes to avoid [llength $avoid]"

# The filler run nearest to a target that the cell fits in; the fillers
# under the cell are removed
proc place_beside {inst tx ty} {
  global fillers rows removed_fillers report clock_cells avoid
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {y list} $fillers {
    lassign [dict get $rows $y] orient origin site height
    set row_distance [expr {abs($y + $height / 2.0 - $ty)}]
    if {$row_distance > 20 * $height} {
      continue
    }
    # Runs of abutting fillers
    set start -1
    set end -1
    foreach filler [concat $list {{-1 0 {}}}] {
      lassign $filler x filler_width
      if {$x == $end} {
        set end [expr {$x + $filler_width}]
        continue
      }
      # The parts of the run near a clock cell of the row or of a row
      # beside it are not used
      set parts [list [list $start $end]]
      set clear [expr {$::env(ECO_CLOCK_CLEAR_SITES) * $site}]
      foreach row_y [list [expr {$y - $height}] $y [expr {$y + $height}]] {
        if {![dict exists $clock_cells $row_y]} {
          continue
        }
        foreach cell [dict get $clock_cells $row_y] {
          lassign $cell cx0 cx1
          set kept_parts {}
          foreach part $parts {
            lassign $part p0 p1
            if {$cx1 + $clear <= $p0 || $cx0 - $clear >= $p1} {
              lappend kept_parts $part
              continue
            }
            if {$cx0 - $clear > $p0} {
              lappend kept_parts [list $p0 [expr {$p0 + (($cx0 - $clear - $p0) / $site) * $site}]]
            }
            if {$cx1 + $clear < $p1} {
              lappend kept_parts [list [expr {$p1 - (($p1 - $cx1 - $clear) / $site) * $site}] $p1]
            }
          }
          set parts $kept_parts
        }
      }
      foreach box $avoid {
        lassign $box ax0 ay0 ax1 ay1
        if {$ay1 <= $y || $ay0 >= $y + $height} {
          continue
        }
        set kept_parts {}
        foreach part $parts {
          lassign $part p0 p1
          if {$ax1 <= $p0 || $ax0 >= $p1} {
            lappend kept_parts $part
            continue
          }
          if {$ax0 > $p0} {
            lappend kept_parts [list $p0 [expr {$p0 + (($ax0 - $p0) / $site) * $site}]]
          }
          if {$ax1 < $p1} {
            lappend kept_parts [list [expr {$p1 - (($p1 - $ax1) / $site) * $site}] $p1]
          }
        }
        set parts $kept_parts
      }
      foreach part $parts {
        lassign $part run_start run_end
        if {$start < 0 || $run_end - $run_start < $width} {
          continue
        }
        set place [expr {round($tx - $width / 2.0)}]
        set place [expr {$run_start + (($place - $run_start) / $site) * $site}]
        set place [expr {max($run_start, min($place, $run_end - $width))}]
        set cost [expr {abs($place + $width / 2.0 - $tx) + $row_distance}]
        if {[llength $best] == 0 || $cost < [lindex $best 0]} {
          set best [list $cost $place $y $orient]
        }
      }
      set start $x
      set end [expr {$x + $filler_width}]
    }
  }
  if {[llength $best] == 0} {
    error "eco: no filler run near [$inst getName]"
  }
  lassign $best cost place y orient
  set kept {}
  foreach filler [dict get $fillers $y] {
    lassign $filler x filler_width filler_name
    if {$x < $place + $width && $x + $filler_width > $place} {
      lappend removed_fillers $filler_name
      odb::dbInst_destroy [$block findInst $filler_name]
    } else {
      lappend kept $filler
    }
  }
  dict set fillers $y $kept
  $inst setOrient $orient
  $inst setLocation $place $y
  $inst setPlacementStatus PLACED
  puts $report [format "  placed %s at %.3f %.3f um, %.3f um from its target" [$inst getName] \
    [expr {$place / 1000.0}] [expr {$y / 1000.0}] [expr {$cost / 1000.0}]]
}

foreach name $created_insts {
  place_beside [db_inst $name] {*}[dict get $targets $name]
}

# ===== Hold on the changed paths ============================================

# The copied cones lose the hold delay cells of the released ones, and the
# new scan links have none. A delay cell goes before each changed register
# input and scan input until its hold slack at every corner reaches the
# margin, timed on the released parasitics, with the new nets ideal.
proc hold_slack {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set worst ""
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -scenes $scene -to $pin -path_delay min -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set hold_pins {}
dict for {root net} $changed {
  set pin [lindex [split $root /] end]
  lappend hold_pins [[db_inst [string range $root 0 end-[expr {[string length $pin] + 1}]]] findITerm $pin]
}
lappend hold_pins {*}$scan_inputs
set hold_master [$db findMaster $::env(ECO_HOLD_BUFFER)]
set hold_count 0
foreach iterm $hold_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set slack [hold_slack $iterm]
  if {$slack eq ""} {
    puts $report "  hold $name: no path"
    continue
  }
  set cells 0
  while {$slack < $::env(SEGMENT_HOLD_MARGIN_PS)} {
    if {$cells == 8} {
      error "eco: hold at $name still [format %.1f $slack] ps after $cells delay cells"
    }
    set buffer [odb::dbInst_create $block $hold_master [unique_name inst eco_hold_$hold_count]]
    incr hold_count
    incr cells
    lappend created_insts [$buffer getName]
    set net [new_net [$buffer getName]_out]
    connect [$buffer findITerm A] [$iterm getNet]
    connect $iterm $net
    connect [$buffer findITerm Y] $net
    lassign [cell_centre [$iterm getInst]] x y
    place_beside $buffer $x $y
    set slack [hold_slack $iterm]
  }
  puts $report [format "  hold %s: %.1f ps with %d delay cells" $name $slack $cells]
}

join_strip
puts $report "fillers removed [llength $removed_fillers]"

# ===== Nets to route ========================================================

set route_nets {}
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[above_top $net]} {
    error "eco: changed net $name has wires above $::env(ECO_TOP_LAYER)"
  }
  lappend route_nets $name
}
# In the route's rounds (ECO_ROUND set) the database and net list of the
# round are written beside the first patch's, which the stamps hash
set patch_name [expr {[info exists ::env(ECO_ROUND)] ? "eco_round" : "eco_1_patch"}]
set channel [open $out/${patch_name}_nets.txt w]
puts $channel [join $route_nets "\n"]
close $channel

puts $report "cells added [llength $created_insts], removed [llength $removed_insts], nets to route [llength $route_nets]"
foreach name $created_insts {
  puts $report "  added $name [[[db_inst $name] getMaster] getName]"
}
foreach name $route_nets {
  puts $report "  route $name"
}
close $report

check_placement -verbose
save_design $out/$patch_name.odb
