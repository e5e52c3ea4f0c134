# ---------------------------------------------------------------------------
# handoff_check.tcl : reads one level's hand-off views back
# ---------------------------------------------------------------------------

set start  [clock seconds]
set level  $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set out    $::env(CHECK_OUT)
file mkdir $out
set_thread_count $::env(CHECK_THREADS)

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc finish {figures} {
  set result [expr {[llength $::failures] == 0 ? "PASS" : "FAIL"}]
  set line "handoff_check top=$::top corner=$::corner mode=$::mode"
  foreach {name value} $figures {
    append line " $name=$value"
  }
  append line " failures=[llength $::failures] result=$result"
  puts $line
  set channel [open $::out/summary.txt w]
  puts $channel $line
  foreach message $::failures {
    puts $channel "FAIL: $message"
  }
  close $channel
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# Reads one file; any warning or error while it loads is a failure
proc read_view {file command} {
  if {![file exists $file]} {
    fail "$file is missing"
    return 0
  }
  if {[catch {tee -variable log -quiet $command} message]} {
    fail "$file does not load: $message"
    return 0
  }
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $log] {
    fail "$file: [string trim $line]"
  }
  return 1
}

# The kit's Liberty puts timing groups on output pins
suppress_message STA 1212

# Settings of the level, or a failure for a level that has none
set settings {}
foreach name [list TOP_$level BLOCKS_$level LIBERTY_MODES_$level KIT_LEFS_$level KIT_LIBS_${level}_$corner] {
  if {![info exists ::env(HANDOFF_$name)]} {
    fail "no setting HANDOFF_$name for level $level at corner $corner"
    continue
  }
  dict set settings [regsub "_${level}(_$corner)?\$" $name {}] $::env(HANDOFF_$name)
}
if {[llength $failures] > 0} {
  set top $level
  finish {}
}
set top   [dict get $settings TOP]
set views $::env(CHECK_DIR)/$level

# ===== Abstracts ============================================================
# The kit's LEF, then the abstract of each hard block inside this level, then
# the level's own

foreach lef [dict get $settings KIT_LEFS] {
  read_view $lef [list read_lef $lef]
}
set blocks {}
foreach block_level [dict get $settings BLOCKS] {
  set block $::env(HANDOFF_TOP_$block_level)
  lappend blocks $block $::env(CHECK_DIR)/$block_level/$block
}
lappend blocks $top $views/$top
foreach {block stem} $blocks {
  read_view $stem.lef [list read_lef $stem.lef]
}

# ===== Liberty ==============================================================
# Each hard block by its functional view, and the level itself by the view
# that this mode's constraints wrote, or else by its functional one. Two
# views of one cell cannot share a session: the timer takes the second for
# another corner of the first and warns at every arc that differs.

foreach lib [dict get $settings KIT_LIBS] {
  read_view $lib [list read_liberty $lib]
}
set libraries {}
foreach {block stem} $blocks {
  set flavour func
  if {$block eq $top && $mode in [dict get $settings LIBERTY_MODES]} {
    set flavour $mode
  }
  set lib ${stem}_${flavour}_$corner.lib
  set before [lmap library [get_libs -quiet *] {get_name $library}]
  if {![read_view $lib [list read_liberty $lib]]} {
    continue
  }
  set added [lmap library [get_libs -quiet *] {
    expr {[get_name $library] in $before ? [continue] : [get_name $library]}
  }]
  if {[llength $added] != 1} {
    fail "$lib adds [llength $added] libraries"
    continue
  }
  lappend libraries $block $lib [lindex $added 0]
}

# ===== Netlist ==============================================================

set netlist $views/$top.v
if {![read_view $netlist [list read_verilog $netlist]] || ![read_view $netlist [list link_design $top]]} {
  finish {}
}
set block [ord::get_db_block]

# A cell that neither the netlist nor any Liberty defines is linked as an
# empty box, and the paths through it vanish
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked] > 0} {
  fail "[llength $unlinked] instances have no Liberty cell, first [lindex $unlinked 0]"
}

# ===== Pins =================================================================
# The abstract, each Liberty view and the netlist must name the same signal
# pins with the same directions. Liberty may list the supplies as pins.

proc compare_pins {what expected found} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name ($direction in the abstract, [dict get $found $name] here)"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing] > 0} {
    fail "$what lacks [llength $missing] pins of the abstract, first [lindex $missing 0]"
  }
  if {[llength $extra] > 0} {
    fail "$what has [llength $extra] pins that the abstract lacks, first [lindex $extra 0]"
  }
  if {[llength $turned] > 0} {
    fail "$what turns [llength $turned] pins, first [lindex $turned 0]"
  }
}

set pin_count 0
foreach {name stem} $blocks {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "$stem.lef defines no macro $name"
    continue
  }
  set abstract {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  if {$name eq $top} {
    set pin_count [dict size $abstract]
  }

  foreach {lib_block lib library} $libraries {
    if {$lib_block ne $name} {
      continue
    }
    set cells [get_lib_cells -quiet $library/$name]
    if {[llength $cells] != 1} {
      fail "$lib has no cell $name"
      continue
    }
    set ports {}
    foreach port [get_lib_pins $library/$name/*] {
      if {[$port is_bus] || [$port is_bundle] || [get_name $port] in $supplies} {
        continue
      }
      dict set ports [get_name $port] [get_property $port direction]
    }
    compare_pins $lib $abstract $ports
  }

  if {$name eq $top} {
    set ports {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
      }
    }
    compare_pins $netlist $abstract $ports
  }
}

# ===== Parasitics ===========================================================
# A driver with loads must have its whole network. Drivers with no load (the
# clock trees' dummy loads, outputs left open) have nothing to annotate and
# are only counted.

set spef $views/$top.spef
if {![read_view $spef [list read_spef $spef]]} {
  finish {}
}

tee -variable text -quiet {report_parasitic_annotation -report_unannotated}
set channel [open $out/annotation.txt w]
puts $channel $text
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_count]} {
  fail "report_parasitic_annotation gave no counts"
  finish {}
}

proc load_count {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $iterator finish
  return $count
}

set listed [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $text] 1]
set floating 0
set unannotated {}
foreach name [regexp -all -inline {\S+} $listed] {
  set name [string map {\\ {}} $name]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {[llength $pin] != 1} {
    fail "unannotated driver $name is not in the netlist"
  } elseif {[load_count $pin] == 0} {
    incr floating
  } else {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail "$spef: [llength $unannotated] unannotated drivers with loads, first [lindex $unannotated 0]"
}
if {$partial_count > 0} {
  fail "$spef: $partial_count partially annotated drivers"
}

# ===== Constraints ==========================================================
# Any warning while the SDC reads fails, a name that matches nothing
# (STA-xxxx ... not found) among them

set sdc $views/${top}_$mode.sdc
if {![read_view $sdc [list read_sdc $sdc]]} {
  finish [list pins $pin_count no_load_drivers $floating]
}
if {[llength [all_clocks]] == 0} {
  fail "$sdc defines no clock"
  finish [list pins $pin_count no_load_drivers $floating]
}

# Slack for the record only
set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

puts "handoff_check: done in [expr {[clock seconds] - $start}] s"
finish [list pins $pin_count no_load_drivers $floating setup_ps $setup hold_ps $hold]
