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
# alone (run S8's feed) shows here before the balance. Each half is its
# vertical M7 run on the trunk's track, north or south of the root's pin;
# its capacitance, ground and coupling, is that of the extracted nodes on
# the track at its side, and the short stubs at its ends add the same to
# both halves.
proc trunk_halves {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set trunk [lindex [dict get [spine_parts $block] trunk] 0]
  set x_track [expr {double([dict get [spine_tracks $block] trunk]) / $dbu}]
  set root_box [[[$trunk getFirstOutput] getInst] getBBox]
  set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2.0 / $dbu}]
  set lengths [dict create south 0.0 north 0.0]
  foreach run [vertical_runs $trunk [expr {round($::env(SEGMENT_SPINE_MIN_RUN_UM) * $dbu)}]] {
    lassign $run x low high
    if {abs(double($x) / $dbu - $x_track) > 0.001} {
      continue
    }
    set half [expr {$high / double($dbu) <= $root_y ? "south" : ($low / double($dbu) >= $root_y ? "north" : "")}]
    if {$half ne ""} {
      dict set lengths $half [expr {[dict get $lengths $half] + double($high - $low) / $dbu}]
    }
  }

  extract_parasitics -ext_model_file $::env(SEGMENT_RCX_RULES)
  set file [file join $::env(CHECK_WORK) trunk.spef]
  write_spef -coordinates -nets [list [$trunk getName]] $file
  set channel [open $file]
  set text [read $channel]
  close $channel

  # Nodes on the track, by half, then their ground and coupling capacitance
  set units 1.0
  if {[regexp -line {^\*C_UNIT\s+([0-9.]+)\s+(\S+)} $text -> scale unit]} {
    set units [expr {$scale * [dict get {FF 1.0 PF 1000.0} [string toupper $unit]]}]
  }
  set sides {}
  foreach {- node x y} [regexp -all -inline -line {^\*[NI]\s+(\S+)\s.*\*C\s+([-0-9.eE]+)\s+([-0-9.eE]+)} $text] {
    if {abs($x - $x_track) <= 0.001} {
      dict set sides $node [expr {$y < $root_y ? "south" : "north"}]
    }
  }
  if {![regexp {\*CAP(.*?)\*RES} $text -> section] || [dict size $sides] == 0} {
    error "$file: no capacitance or no node on the trunk's track for [$trunk getName]"
  }
  set caps [dict create south 0.0 north 0.0]
  foreach line [split $section "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 3} {
      continue
    }
    set value [lindex $fields end]
    foreach node [lrange $fields 1 end-1] {
      if {[dict exists $sides $node]} {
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
