# ---------------------------------------------------------------------------
# 7_abstract.tcl : abstract, netlist and pin order of the routed segment
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
set views $out/views
file mkdir $views
open_design $out/6_final.odb

# ===== Abstract and netlist =================================================

# Every layer the segment uses, M7 included, is blocked over its whole
# outline, so the device routes over it above M7 alone
write_abstract_lef -bloat_occupied_layers $views/$::env(SEGMENT_TOP).lef
write_verilog -remove_cells $::env(SEGMENT_PHYSICAL_CELLS) $views/$::env(SEGMENT_TOP).v

# ===== Pin order ============================================================
# Each pin with its edge, layer and centre, edge by edge in the order a
# designer walks the outline

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set order $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set order $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set order $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set order $x
  } else {
    error "[$bterm getName] lies on no edge"
  }
  lappend pins [list [lsearch {south west north east} $edge] $order $edge [$bterm getName] \
    [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

set file $views/$::env(SEGMENT_TOP)_pins.txt
set channel [open $file.tmp w]
puts $channel [format "%-6s %-28s %-7s %-6s %10s %10s" edge pin direction layer x_um y_um]
foreach pin [lsort -command {apply {{a b} {
  expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] : [lindex $a 1] - [lindex $b 1]}
}}} $pins] {
  lassign $pin - - edge name direction layer x y
  puts $channel [format "%-6s %-28s %-7s %-6s %10.3f %10.3f" $edge $name $direction $layer $x $y]
}
close $channel
file rename -force $file.tmp $file
