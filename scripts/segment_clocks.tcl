# ---------------------------------------------------------------------------
# segment_clocks.tcl : insertion delay and skew of the segment's clocks
# ---------------------------------------------------------------------------
# One corner a session (CHECK_CORNER), as sign-off times it. CHECK_SPEF, where
# given, holds the extracted parasitics; without it they are estimated.
source flow/segment/setup.tcl
source flow/segment/tracks.tcl
source flow/segment/trunk.tcl
set corner $::env(CHECK_CORNER)
if {![info exists ::env(CHECK_WORK)]} {
  set ::env(CHECK_WORK) [file dirname $::env(CHECK_DB)]
}
if {$corner ne "SS"} {
  set ::env(SEGMENT_TILE_LIB) $::env(SEGMENT_TILE_${corner}_LIB)
}
set ::env(SEGMENT_SS_LIBS) $::env(SEGMENT_${corner}_LIBS)
open_design $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints $::env(SEGMENT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  set_wire_rc -clock -layer $::env(SEGMENT_CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}

proc arrivals {pins} {
  return [lmap pin $pins {list [get_full_name $pin] [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise]}]
}

proc spread {entries} {
  set early [lmap entry $entries {lindex $entry 1}]
  set late [lmap entry $entries {lindex $entry 2}]
  set middle [lmap entry $entries {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle] \
    [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}] \
    [expr {[::tcl::mathop::+ 0.0 {*}$middle] / [llength $middle]}]]
}

proc line {label entries} {
  lassign [spread $entries] early late low high skew mean
  puts [format "%-30s %5d  %7.1f %7.1f  %7.1f  %7.1f  %7.1f" $label [llength $entries] $early $late $mean $high $skew]
}

# ===== Sinks ================================================================

set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(SEGMENT_TILE_TOP)"] -filter "name == clk"]
set flops {}
foreach pin [get_pins */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match $::env(SEGMENT_SCAN_FLOP_TO)* [get_property $cell ref_name]]} {
    continue
  }
  dict lappend flops [get_name [get_property $pin clocks]] $pin
}
if {[llength $tile_pins] != $::env(SEGMENT_TILES) || ![dict exists $flops clk] || ![dict exists $flops cfg_clk]} {
  error "clock sinks not found: [llength $tile_pins] tile pins, clocks [dict keys $flops]"
}

# The tile's own insertion delay, from its timing view
set channel [open $::env(SEGMENT_TILE_LIB)]
set text [read $channel]
close $channel
set start [string first {pin("clk")} $text]
set clock_pin [string range $text $start [string first "\n    \}" $text $start]]
foreach kind {min max} {
  set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {$start < 0 || ![regexp $pattern $clock_pin -> insertion_$kind]} {
    error "$::env(SEGMENT_TILE_LIB): no ${kind}_clock_tree_path on clk"
  }
}

set tiles [arrivals $tile_pins]
set tile_registers [lmap entry $tiles {
  lassign $entry name early late
  list $name [expr {$early + $insertion_min}] [expr {$late + $insertion_max}]
}]

# Sign-off holds only the segment's own registers on port paths near the
# mean arrival from which the port budgets count. The tiles' registers are
# held here to the same window, each tile by its clock pin's arrival plus
# the view's insertion range.
set period [get_property [get_clocks clk] period]
set limit [expr {$::env(PORT_ARRIVAL_PCT) / 100.0 * $period}]
set mean [mean_clock_arrival clk]
set outside {}
foreach entry $tile_registers {
  lassign $entry name early late
  foreach {edge value} [list early $early late $late] {
    if {abs($value - $mean) > $limit} {
      lappend outside [format "registers behind %s are clocked %+.1f ps, %s, from the mean" $name \
        [expr {$value - $mean}] $edge]
    }
  }
}

set bridge [arrivals [lmap pin [dict get $flops clk] {
  expr {[string match u_strip.u_bridge.* [get_full_name $pin]] ? $pin : [continue]}
}]]

# ===== Bounds of the specification =========================================
# Tile clock pins within SEGMENT_TILE_PIN_SPREAD_PS of each other, the
# strip's registers within SEGMENT_STRIP_OFFSET_PS of the tiles' registers,
# from which every port budget counts, and the cfg_clk registers within the
# register window of the bridge's clk registers

proc middle_mean {entries} {
  return [lindex [spread $entries] 5]
}

lassign [spread $tiles] - - pin_low pin_high pin_spread
if {$pin_spread > $::env(SEGMENT_TILE_PIN_SPREAD_PS)} {
  lappend outside [format "tile clock pins are %.1f ps apart, more than %s ps" $pin_spread \
    $::env(SEGMENT_TILE_PIN_SPREAD_PS)]
}
set strip_offset [expr {[middle_mean [arrivals [dict get $flops clk]]] - [middle_mean $tile_registers]}]
if {abs($strip_offset) > $::env(SEGMENT_STRIP_OFFSET_PS)} {
  lappend outside [format "strip registers are clocked %+.1f ps from the tiles' registers, more than %s ps" \
    $strip_offset $::env(SEGMENT_STRIP_OFFSET_PS)]
}
# The strip's own registers within SEGMENT_STRIP_SKEW_PS of each other: the
# strip's mean is moved onto the tiles' at the root of its tree, never by
# skewing its leaves (run S11's trim left them 65.9 ps apart at SS)
lassign [spread [arrivals [dict get $flops clk]]] - - - - strip_skew
if {$strip_skew > $::env(SEGMENT_STRIP_SKEW_PS)} {
  lappend outside [format "strip clk registers are %.1f ps apart, more than %s ps" $strip_skew \
    $::env(SEGMENT_STRIP_SKEW_PS)]
}

# The insertion delay to the tile clock pins at FF, from the clk port, at
# most SEGMENT_PIN_INSERTION_FF_PS: the tile's west input padding covers
# that much (the specification's timing budgets)
set pin_insertion [lindex [spread $tiles] 1]
if {$corner eq "FF" && $pin_insertion > $::env(SEGMENT_PIN_INSERTION_FF_PS)} {
  lappend outside [format "tile clock pins are reached %.1f ps after the clk port at FF, more than %s ps" \
    $pin_insertion $::env(SEGMENT_PIN_INSERTION_FF_PS)]
}

# The trunk's two halves agree in extracted capacitance per micrometre
# within SEGMENT_TRUNK_CAP_TOLERANCE_PCT, at SS, where the database is
# extracted again in this session: a wire of another net beside one half
# alone (run S8's feed) shows here before the balance. Each half is the
# branch of the trunk's extracted network, from the root's output pin,
# that leads to the tiles on its side, and its capacitance, ground and
# coupling, is that of the branch's nodes on the trunk's track. The
# common wire from the pin to the branch point belongs to neither half.
# The halves are not split at the root's middle in y: a north run that
# starts just below the middle would then count in neither half.

# Tiles clocked from a pin through buffers, inverters and delay cells
proc fed_tiles {pin} {
  set tiles {}
  set queue [list $pin]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set inst [$pin getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[[$inst getMaster] getName] eq $::env(SEGMENT_TILE_TOP)} {
      lappend tiles $inst
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach next [[$output getNet] getITerms] {
          if {[$next isInputSignal]} {
            lappend queue $next
          }
        }
      }
    }
  }
  return $tiles
}

proc trunk_halves {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set trunk [lindex [dict get [spine_parts $block] trunk] 0]
  set x_track [expr {double([dict get [spine_tracks $block] trunk]) / $dbu}]

  extract_parasitics -ext_model_file $::env(SEGMENT_RCX_RULES)
  set file [file join $::env(CHECK_WORK) trunk.spef]
  write_spef -coordinates -nets [list [$trunk getName]] $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set units 1.0
  if {[regexp -line {^\*C_UNIT\s+([0-9.]+)\s+(\S+)} $text -> scale unit]} {
    set units [expr {$scale * [dict get {FF 1.0 PF 1000.0} [string toupper $unit]]}]
  }
  if {![regexp {\*CAP(.*?)\*RES(.*?)\*END} $text -> cap_section res_section]} {
    error "$file: no capacitance or resistance section for [$trunk getName]"
  }

  # Nodes, pins and resistors of the extracted net
  set names {}
  foreach {- id name} [regexp -all -inline -line {^(\*[0-9]+)\s+(\S+)\s*$} $text] {
    dict set names $id [string map {\\ {}} $name]
  }
  set places {}
  foreach {- node x y} [regexp -all -inline -line {^\*[NI]\s+(\S+)\s.*\*C\s+([-0-9.eE]+)\s+([-0-9.eE]+)} $text] {
    dict set places $node [list $x $y]
  }
  set driver {}
  set sinks {}
  foreach {- node direction} [regexp -all -inline -line {^\*I\s+(\S+)\s+([IOB])\s} $text] {
    if {$direction eq "O"} {
      lappend driver $node
      continue
    }
    set split [string last : $node]
    set id [string range $node 0 [expr {$split - 1}]]
    set inst [$block findInst [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $node [expr {$split + 1}] end]]}]
    if {$iterm eq "NULL"} {
      error "$file: no instance pin for $node"
    }
    dict set sinks $node $iterm
  }
  if {[llength $driver] != 1 || [dict size $sinks] == 0} {
    error "$file: [llength $driver] driving and [dict size $sinks] driven pins on [$trunk getName]"
  }
  set neighbours {}
  foreach line [split $res_section "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 4} {
      dict lappend neighbours [lindex $fields 1] [lindex $fields 2]
      dict lappend neighbours [lindex $fields 2] [lindex $fields 1]
    }
  }

  # The network as a tree from the root's output pin, and the sink pins
  # under each node
  set parent [dict create $driver {}]
  set order [list $driver]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set node [lindex $order $index]
    foreach next [expr {[dict exists $neighbours $node] ? [dict get $neighbours $node] : {}}] {
      if {![dict exists $parent $next]} {
        dict set parent $next $node
        lappend order $next
      }
    }
  }
  set below {}
  foreach node [lreverse $order] {
    if {[dict exists $sinks $node]} {
      dict lappend below $node $node
    }
    set up [dict get $parent $node]
    if {$up ne "" && [dict exists $below $node]} {
      dict set below $up [concat [expr {[dict exists $below $up] ? [dict get $below $up] : {}}] \
        [dict get $below $node]]
    }
  }
  set reached [expr {[dict exists $below $driver] ? [llength [dict get $below $driver]] : 0}]
  if {$reached != [dict size $sinks]} {
    error "$file: the root's output pin reaches $reached of [dict size $sinks] sink pins"
  }

  # The branch point: the first node below which two branches lead to sinks
  set node $driver
  while {1} {
    set branches [lmap next [dict get $neighbours $node] {
      expr {[dict get $parent $next] eq $node && [dict exists $below $next] ? $next : [continue]}
    }]
    if {[llength $branches] != 1} {
      break
    }
    set node [lindex $branches 0]
  }
  if {[llength $branches] != 2} {
    error "[$trunk getName] branches [llength $branches] ways at [dict get $places $node], not into two halves"
  }

  # Each branch takes the side of the tiles that it clocks
  set tiles [lsort -integer -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $::env(SEGMENT_TILE_TOP) ? [list [[$inst getBBox] yMin] $inst] : [continue]}
  }]]
  set tile_index {}
  foreach entry $tiles {
    dict set tile_index [[lindex $entry 1] getName] [dict size $tile_index]
  }
  set spans {}
  foreach branch $branches {
    set indices [lsort -integer -unique [concat {*}[lmap sink [dict get $below $branch] {
      lmap inst [fed_tiles [dict get $sinks $sink]] {dict get $tile_index [$inst getName]}
    }]]]
    if {[llength $indices] == 0} {
      error "[$trunk getName]: the branch at [dict get $places $branch] clocks no tile"
    }
    lappend spans [list [lindex $indices 0] [lindex $indices end] $branch]
  }
  lassign [lsort -integer -index 0 $spans] south_span north_span
  if {[lindex $south_span 1] >= [lindex $north_span 0]} {
    error "[$trunk getName]: its branches clock tiles [lrange $south_span 0 1] and\
      [lrange $north_span 0 1], not a south and a north group"
  }
  set sides [dict create [lindex $south_span 2] south [lindex $north_span 2] north]
  foreach node $order {
    set up [dict get $parent $node]
    if {![dict exists $sides $node] && $up ne "" && [dict exists $sides $up]} {
      dict set sides $node [dict get $sides $up]
    }
  }

  # Lengths of the vertical M7 runs on the track, each piece between two
  # nodes on the run going to the side of its nodes
  set lengths [dict create south 0.0 north 0.0]
  foreach run [vertical_runs $trunk [expr {round($::env(SEGMENT_SPINE_MIN_RUN_UM) * $dbu)}]] {
    lassign $run x low high
    if {abs(double($x) / $dbu - $x_track) > 0.001} {
      continue
    }
    set low [expr {double($low) / $dbu}]
    set high [expr {double($high) / $dbu}]
    set marks {}
    dict for {node place} $places {
      lassign $place node_x node_y
      if {abs($node_x - $x_track) <= 0.001 && $node_y >= $low && $node_y <= $high} {
        lappend marks [list $node_y [expr {[dict exists $sides $node] ? [dict get $sides $node] : ""}]]
      }
    }
    if {[llength $marks] == 0} {
      error "[$trunk getName]: no extracted node on its M7 run from y $low to $high um"
    }
    set marks [lsort -real -index 0 $marks]
    set marks [concat [list [list $low [lindex $marks 0 1]]] $marks [list [list $high [lindex $marks end 1]]]]
    foreach start [lrange $marks 0 end-1] end [lrange $marks 1 end] {
      set side [lsort -unique [lsearch -all -inline -not [list [lindex $start 1] [lindex $end 1]] {}]]
      if {[llength $side] > 1} {
        error "[$trunk getName]: its M7 run from y $low to $high um joins both halves"
      }
      if {$side ne ""} {
        dict set lengths $side [expr {[dict get $lengths $side] + [lindex $end 0] - [lindex $start 0]}]
      }
    }
  }

  # Ground and coupling capacitance of each half's nodes on the track
  set caps [dict create south 0.0 north 0.0]
  foreach line [split $cap_section "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 3} {
      continue
    }
    set value [lindex $fields end]
    foreach node [lrange $fields 1 end-1] {
      if {[dict exists $sides $node] && [dict exists $places $node] &&
          abs([lindex [dict get $places $node] 0] - $x_track) <= 0.001} {
        set half [dict get $sides $node]
        dict set caps $half [expr {[dict get $caps $half] + $value * $units}]
      }
    }
  }
  set result {}
  foreach half {south north} {
    set length [dict get $lengths $half]
    if {$length <= 0 || [dict get $caps $half] <= 0} {
      error "trunk's $half half: [format %.1f $length] um, [format %.3f [dict get $caps $half]] fF measured"
    }
    dict set result $half [list $length [dict get $caps $half] [expr {[dict get $caps $half] / $length}]]
  }
  return $result
}

set halves {}
if {$corner eq "SS"} {
  set halves [trunk_halves]
  set south [lindex [dict get $halves south] 2]
  set north [lindex [dict get $halves north] 2]
  set mismatch [expr {200.0 * abs($south - $north) / ($south + $north)}]
  if {$mismatch > $::env(SEGMENT_TRUNK_CAP_TOLERANCE_PCT)} {
    lappend outside [format "trunk halves differ by %.1f%% in capacitance per um (south %.4f, north %.4f fF/um), more than %s%%" \
      $mismatch $south $north $::env(SEGMENT_TRUNK_CAP_TOLERANCE_PCT)]
  }
}

set config_offset [expr {[middle_mean [arrivals [dict get $flops cfg_clk]]] - [middle_mean $bridge]}]
if {abs($config_offset) > $limit} {
  lappend outside [format "cfg_clk registers are clocked %+.1f ps from the bridge's clk registers, more than %.1f ps" \
    $config_offset $limit]
}

# ===== Report ===============================================================

puts [format "%-30s %s" "corner" $corner]
puts [format "%-30s %s" "parasitics" [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" ? "extracted" : "estimated"}]]
puts [format "%-30s %.1f to %.1f ps" "tile insertion delay (view)" $insertion_min $insertion_max]
puts ""
puts [format "%-30s %5s  %7s %7s  %7s  %7s  %7s" "arrival, ps" sinks early late mean "latest" skew]
line "tile clock pins" $tiles
line "tile registers (pin + view)" $tile_registers
line "strip clk flops" [arrivals [dict get $flops clk]]
line "bridge clk flops" $bridge
line "cfg_clk flops" [arrivals [dict get $flops cfg_clk]]
puts ""
foreach entry $tiles {
  lassign $entry name early late
  puts [format "  %-28s %7.1f %7.1f" $name $early $late]
}
puts ""
puts [format "%-30s %.1f ps, %.1f ps allowed (%s%% of %.0f ps)" "mean arrival of clk" $mean $limit \
  $::env(PORT_ARRIVAL_PCT) $period]
puts [format "%-30s %.1f ps, %s ps allowed" "tile clock pin spread" $pin_spread $::env(SEGMENT_TILE_PIN_SPREAD_PS)]
puts [format "%-30s %+.1f ps, %s ps allowed" "strip from tile registers" $strip_offset $::env(SEGMENT_STRIP_OFFSET_PS)]
puts [format "%-30s %.1f ps, %s ps allowed" "strip clk register skew" $strip_skew $::env(SEGMENT_STRIP_SKEW_PS)]
puts [format "%-30s %.1f ps%s" "latest tile clock pin" $pin_insertion \
  [expr {$corner eq "FF" ? ", $::env(SEGMENT_PIN_INSERTION_FF_PS) ps allowed" : ""}]]
puts [format "%-30s %+.1f ps, %.1f ps allowed" "cfg_clk from bridge clk" $config_offset $limit]
dict for {half values} $halves {
  lassign $values length cap per_um
  puts [format "%-30s %.1f um, %.2f fF, %.4f fF/um" "trunk $half half" $length $cap $per_um]
}
foreach line $outside {
  puts "FAIL: $line"
}
if {[llength $outside] > 0} {
  exit 1
}
puts "segment_clocks: $corner clean"
