# ---------------------------------------------------------------------------
# check_delay_cells.tcl : hold delay cells off port and enable paths
# ---------------------------------------------------------------------------
# CHECK_DB names the tile's database. Connectivity alone is judged, so no
# Liberty is read.

set faults {}

proc fault {text} {
  lappend ::faults $text
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL"} {
    puts "FAIL: cannot read $file: $message"
    exit 1
  }
  return [[$db getChip] getBlock]
}

# Output ports and clock gate enables that a net reaches through
# combinational cells. Flops, clock gates and clock pins end the trace.
proc fan_out {net} {
  set ports {}
  set enables {}
  set queue [list $net]
  set visited [dict create $net 1]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* $master] && $pin eq "ENA"} {
        lappend enables [$inst getName]/$pin
      }
      if {[$iterm getSigType] eq "CLOCK" || [regexp {^(DFF|SDF|ICG)} $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output getIoType] eq "OUTPUT" && $next ne "NULL" && ![dict exists $visited $next]} {
          dict set visited $next 1
          lappend queue $next
        }
      }
    }
  }
  return [list $ports $enables]
}

proc first {items kind} {
  set text [lindex $items 0]
  if {[llength $items] > 1} {
    append text " and [expr {[llength $items] - 1}] more $kind"
  }
  return $text
}

# ===== Delay cells ==========================================================

set block [open_block $::env(CHECK_DB)]
set cells {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  fault "[$block getName] holds no delay cell, so there is nothing to check"
}

# ===== Rules ================================================================

set checked 0
foreach inst $cells {
  set name "[$inst getName] ([[$inst getMaster] getName])"
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    fault "unconnected $name has a pin without a net"
    continue
  }
  incr checked

  foreach bterm [$input getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      fault "input-pin $name takes input port [$bterm getName] ahead of its buffer"
    }
  }

  lassign [fan_out $output] ports enables
  if {[llength $ports] > 0} {
    fault "output-path $name reaches output [first $ports ports]"
  }
  if {[llength $enables] > 0} {
    fault "enable-path $name reaches clock gate enable [first $enables enables]"
  }
}

# ===== Report ===============================================================

puts "[$block getName]: [llength $cells] delay cells, $checked checked"
foreach text $faults {
  puts "FAIL: $text"
}
if {[llength $faults] > 0} {
  puts "check_delay_cells: [llength $faults] faults"
  exit 1
}
puts "check_delay_cells: clean"
