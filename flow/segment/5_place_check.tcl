# ---------------------------------------------------------------------------
# 5_place_check.tcl : constraints, tiles and supplies of the placed segment
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
open_design $out/5_place.odb

set block [ord::get_db_block]
set faults {}

# ===== Constraints ==========================================================
# Functional mode only: with scan_en held high, OpenSTA passes no edge
# through the clock gates and leaves their registers unclocked in shift

if {[catch {read_constraints $::env(SEGMENT_SDC)} message]} {
  lappend faults $message
}

utl::teeStringBegin
check_setup -verbose
set setup_text [string trim [utl::teeStringEnd]]
foreach line [split $setup_text "\n"] {
  if {[string match Warning* $line]} {
    lappend faults "check_setup: $line"
  }
}

# ===== Tiles ================================================================
# Fixed in R0 inside the core, on the manufacturing grid, overlapping none

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set tile_master [[ord::get_db] findMaster $::env(SEGMENT_TILE_TOP)]
set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != $::env(SEGMENT_TILES)} {
  lappend faults "[llength $tiles] tiles, $::env(SEGMENT_TILES) expected"
}
foreach inst $tiles {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [$inst getOrient] ne "R0"} {
    lappend faults "$name is [$inst getPlacementStatus] [$inst getOrient]"
  }
  foreach other $tiles {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

# ===== Supplies =============================================================

set supply_pins 0
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend faults "$unconnected of $supply_pins supply pins are not on a supply of their kind"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "$net grid: $message"
  }
}

# ===== Port nets ============================================================
# A netlist names a port's net after the port, so an inner net of that name
# would be joined to the port

set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    incr port_nets
    if {$port_nets <= 5} {
      lappend faults "net [$net getName] is not the net of port [$bterm getName]"
    }
  }
}
if {$port_nets > 5} {
  lappend faults "[expr {$port_nets - 5}] more nets take a port's name"
}

# ===== Report ===============================================================

set channel [open $out/reports/5_place_check.txt w]
puts $channel [format "%-24s %s" "constraints" $::env(SEGMENT_SDC)]
puts $channel [format "%-24s %d" "tiles" [llength $tiles]]
puts $channel [format "%-24s %d" "supply pins" $supply_pins]
puts $channel [format "%-24s %d" "faults" [llength $faults]]
foreach fault $faults {
  puts $channel "  $fault"
}
close $channel
puts [read [open $out/reports/5_place_check.txt]]

if {[llength $faults] > 0} {
  error "placed segment fails [llength $faults] checks"
}
