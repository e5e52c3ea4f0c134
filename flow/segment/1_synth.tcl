# ---------------------------------------------------------------------------
# 1_synth.tcl : Yosys synthesis of the segment, tiles as black boxes
# ---------------------------------------------------------------------------
yosys -import
package require json

set channel [open $::env(SEGMENT_JSON)]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set out $::env(SEGMENT_DIR)
set reports $out/reports
file mkdir $reports

proc result_lines {args} {
  return [split [string trim [tee -q -s result.string {*}$args]] "\n"]
}

# ===== Read =================================================================

# Kit cells as black boxes, for the clock gate that the wrapper instantiates
foreach lib $::env(SEGMENT_SS_LIBS) {
  read_liberty -lib $lib
}

# The slice count that sign-off elaborates: the design description's
# DSP_SLICES define, else the RTL's default. The flow's count must match it.
set defines {}
set slices {}
if {[dict exists $design defines]} {
  foreach define [dict get $design defines] {
    lappend defines -D $define
    regexp {^DSP_SLICES=([0-9]+)$} $define -> slices
  }
}
if {$slices eq ""} {
  foreach file [dict get $design files] {
    set channel [open $file]
    regexp -line {^\s*`define\s+DSP_SLICES\s+([0-9]+)} [read $channel] -> slices
    close $channel
  }
}
if {$slices ne $::env(SEGMENT_SLICES)} {
  error "the design description gives [expr {$slices eq {} ? {no} : $slices}] slices, the flow SEGMENT_SLICES = $::env(SEGMENT_SLICES)"
}

# The tile is hardened: only its ports are read here
read_slang --top $top -G SLICES=$::env(SEGMENT_SLICES) {*}$defines --keep-hierarchy \
  --blackboxed-module $::env(SEGMENT_TILE_TOP) {*}[dict get $design files]
hierarchy -check -top $top

# ===== Generic synthesis, hierarchy kept ====================================

# No FSM recoding, so register names stay those of the RTL
synth -top $top -nofsm -noabc
opt -purge

# Cells take the name of the register they drive
yosys rename -wire

# ===== Mapping ==============================================================

set dont_use {}
foreach pattern $::env(SEGMENT_DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

dfflibmap -liberty $::env(SEGMENT_SS_SEQ_LIB) {*}$dont_use
opt

set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(SEGMENT_ABC_DRIVER_CELL)"
puts $channel "set_load $::env(SEGMENT_ABC_LOAD_FF)"
close $channel

set liberty {}
foreach lib $::env(SEGMENT_SYNTH_COMB_LIBS) {
  lappend liberty -liberty $lib
}

# Same script as the tile: each module mapped for its own least delay
set script "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;"
append script "buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $script -constr $constraints {*}$liberty {*}$dont_use
opt_clean -purge

setundef -zero
hilomap -singleton -hicell {*}$::env(SEGMENT_TIE_HIGH_CELL) -locell {*}$::env(SEGMENT_TIE_LOW_CELL)
# Multi-bit nets are split one wire at a time, in name order. The pass
# keys the wires that it splits by their memory address, so splitting them
# all at once created the new wires in an order that changed from run to
# run; where two multi-bit wires alias one another (the bridge's drain count
# and the adder that computes it) the name that survived, and every
# enumerated name after it, changed too. Two syntheses of one commit wrote
# different netlists, and the segment's databases differed from placement
# on.
proc multibit_wires {out} {
  set wires {}
  write_json $out/1_synth_nets.json
  set channel [open $out/1_synth_nets.json]
  set netlist [json::json2dict [read $channel]]
  close $channel
  file delete $out/1_synth_nets.json
  dict for {module body} [dict get $netlist modules] {
    if {[dict exists $body attributes blackbox]} {
      continue
    }
    set ports [expr {[dict exists $body ports] ? [dict keys [dict get $body ports]] : {}}]
    dict for {name net} [dict get $body netnames] {
      if {[llength [dict get $net bits]] > 1 && $name ni $ports} {
        lappend wires [list $module $name]
      }
    }
  }
  return [lsort -index 0 [lsort -index 1 $wires]]
}
foreach entry [multibit_wires $out] {
  lassign $entry module name
  yosys splitnets "$module/w:[string map {* \\* ? \\? \[ \\[} $name]"
}
set left [multibit_wires $out]
if {[llength $left] > 0} {
  error "[llength $left] multi-bit wires left unsplit, first [lindex $left 0]"
}
opt_clean -purge

# ===== Cell counts by module ================================================

set stat_liberty {}
foreach lib $::env(SEGMENT_SS_LIBS) {
  lappend stat_liberty -liberty $lib
}
tee -q -o $reports/1_synth_modules.json stat -json {*}$stat_liberty

# ===== Flatten ==============================================================

# Every cell gets a public name first, so that flattening prefixes it with
# its instance path and the floorplan finds the strip's cells by name
yosys rename -enumerate -pattern cell% *
flatten
opt_clean -purge
insbuf -buf {*}[list $::env(SEGMENT_ABC_DRIVER_CELL) A Y]

# Register instances become u_strip.u_bridge.state_q_reg[3]
yosys cd $top
foreach cell [result_lines select -list t:DFFHQN*] {
  set name [lindex [split $cell /] end]
  if {[regexp {^\\?(.*)\[(\d+)\]\$_[A-Z0-9_]+_$} $name -> register bit]} {
    yosys rename $name "\\${register}_reg\[$bit\]"
  } elseif {[regexp {^\\?(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    yosys rename $name "\\${register}_reg"
  }
}
yosys cd

check -assert -mapped
tee -q -o $reports/1_synth_stat.txt stat {*}$stat_liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp

# ===== Cell count report ====================================================

set strip_prefix "$::env(SEGMENT_STRIP_INSTANCE)."
set counts {strip 0 top 0 flops 0 gates 0 tiles 0}
set flavour {L 0 R 0 SL 0}
set channel [open $out/1_synth.v.tmp]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)\s+\\?(\S+)} $line -> cell vt name]} {
    dict incr flavour $vt
    if {[string first $strip_prefix $name] == 0} {
      dict incr counts strip
    } else {
      dict incr counts top
    }
    if {[string match SDF* $cell] || [string match DFF* $cell]} { dict incr counts flops }
    if {[string match ICG* $cell]} { dict incr counts gates }
  } elseif {[regexp "^\\s+$::env(SEGMENT_TILE_TOP)\\s" $line]} {
    dict incr counts tiles
  }
}
close $channel

set total [expr {[dict get $counts strip] + [dict get $counts top]}]
set channel [open $reports/1_synth_cells.txt w]
puts $channel [format "%-28s %9d" "strip cells" [dict get $counts strip]]
puts $channel [format "%-28s %9d" "segment top cells" [dict get $counts top]]
puts $channel [format "%-28s %9d" "segment cells" $total]
puts $channel [format "%-28s %9d" "flops" [dict get $counts flops]]
puts $channel [format "%-28s %9d" "clock gates" [dict get $counts gates]]
puts $channel [format "%-28s %9d" "tile instances" [dict get $counts tiles]]
foreach vt {L R SL} {
  puts $channel [format "%-28s %9d %8.1f%%" "flavour $vt" [dict get $flavour $vt] \
    [expr {100.0 * [dict get $flavour $vt] / $total}]]
}
close $channel

file rename -force $out/1_synth.v.tmp $out/1_synth.v
