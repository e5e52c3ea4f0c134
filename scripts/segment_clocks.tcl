# ---------------------------------------------------------------------------
# segment_clocks.tcl : insertion delay and skew of the segment's clocks
# ---------------------------------------------------------------------------
# One corner a session (CHECK_CORNER), as sign-off times it. CHECK_SPEF, where
# given, holds the extracted parasitics; without it they are estimated.
source flow/segment/setup.tcl
set corner $::env(CHECK_CORNER)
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
puts [format "%-30s %+.1f ps, %.1f ps allowed" "cfg_clk from bridge clk" $config_offset $limit]
foreach line $outside {
  puts "FAIL: $line"
}
if {[llength $outside] > 0} {
  exit 1
}
puts "segment_clocks: $corner clean"
