# ---------------------------------------------------------------------------
# clocks.tcl : clock sinks, arrivals and delay buffers of the segment
# ---------------------------------------------------------------------------

# Net behind a port's own buffer
proc root_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set buffer [[lindex [$net getITerms] 0] getInst]
  return [[$buffer findITerm Y] getNet]
}

# Clock pins of the flops of one clock
proc clock_pins {clock {pattern *}} {
  set pins {}
  foreach pin [get_pins */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match $pattern [get_full_name $cell]] ||
        ![string match $::env(SEGMENT_SCAN_FLOP_TO)* [get_property $cell ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq $clock} {
      lappend pins $pin
    }
  }
  return $pins
}

# Halfway between early and late arrival, averaged over the pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The tile's insertion delay as its timing view gives it, halfway between
# its earliest and its latest register
proc tile_insertion {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "$lib: no clock pin"
  }
  set clock_pin [string range $text $start [string first "\n    \}" $text $start]]
  set delays {}
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $clock_pin -> delay]} {
      error "$lib: no ${kind}_clock_tree_path on clk"
    }
    dict set delays $kind $delay
  }
  return $delays
}

# Puts a buffer (SEGMENT_DELAY_BUFFER, or cell) between a root net and its
# loads, beside the root's driver, or beside its first load where near is
# "loads"
proc add_delay {root name {near driver} {cell ""}} {
  if {$cell eq ""} {
    set cell $::env(SEGMENT_DELAY_BUFFER)
  }
  set master [[$::block getDataBase] findMaster $cell]
  set box [[[$root getFirstOutput] getInst] getBBox]
  if {$near eq "loads"} {
    foreach iterm [$root getITerms] {
      if {![$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        break
      }
    }
  }
  set index 0
  while {[$::block findInst [format "%s_%02d" $name $index]] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $::block $master [format "%s_%02d" $name $index]]
  set net [odb::dbNet_create $::block [format "%s_%02d_out" $name $index]]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  [$inst findITerm A] connect $root
  [$inst findITerm Y] connect $net
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# Takes the buffer next to the root out again
proc remove_delay {root inst} {
  set net [[$inst findITerm Y] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm [$net getITerms] {
    $iterm connect $root
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
