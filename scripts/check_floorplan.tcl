# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed tile against its floorplan and scan targets
# ---------------------------------------------------------------------------
source flow/tile/setup.tcl
open_design $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set checked {}

proc fail {item message} {
  lappend ::failures $message
  puts "FAIL: $item: $message"
}

proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ===== Settings =============================================================

lappend checked settings
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
  fail settings "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), tiles route M1 to M6"
}
if {abs($::env(TILE_UTILIZATION) - 0.63) > 0.03} {
  fail settings "TILE_UTILIZATION $::env(TILE_UTILIZATION) is not about 0.63"
}
if {abs($::env(COLUMN_ASPECT) - 8.0) > 0.5} {
  fail settings "COLUMN_ASPECT $::env(COLUMN_ASPECT) is not about 8"
}

# ===== Utilization ==========================================================

lappend checked utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {$cell_area / (double([$core dx]) * [$core dy])}]
puts [format "utilization %.3f" $utilization]
if {$utilization > $::env(MAX_PLACED_UTILIZATION)} {
  fail utilization [format "%.3f is over %.2f" $utilization $::env(MAX_PLACED_UTILIZATION)]
}
if {$utilization < $::env(TILE_UTILIZATION) - 0.02} {
  fail utilization [format "%.3f is under the floorplan's %.2f" $utilization $::env(TILE_UTILIZATION)]
}

# Column of tiles, strip and channels beside the port-buffer columns
set column_w [expr {[$die dx] / $dbu + $::env(BUFFER_COLUMNS_UM)}]
set column_h [expr {($::env(TILES) + $::env(STRIP_AREA_RATIO)) * [$die dy] / $dbu + $::env(TILES) * $::env(CHANNEL_UM)}]
set aspect [expr {$column_h / $column_w}]
puts [format "column aspect %.2f" $aspect]
if {abs($aspect - $::env(COLUMN_ASPECT)) > 0.5} {
  fail utilization [format "column aspect %.2f, target %s" $aspect $::env(COLUMN_ASPECT)]
}

# ===== Keep-outs ============================================================
# The margin between core and outline holds no cell

lappend checked keep-outs
set margin [expr {round($::env(CORE_MARGIN_UM) * $dbu)}]
foreach {side gap} [list west [expr {[$core xMin] - [$die xMin]}] east [expr {[$die xMax] - [$core xMax]}] \
                         south [expr {[$core yMin] - [$die yMin]}] north [expr {[$die yMax] - [$core yMax]}]] {
  if {abs($gap - $margin) > 60} {
    fail keep-outs "$side margin [um $gap] um, setting $::env(CORE_MARGIN_UM) um"
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail keep-outs "[plain [$inst getName]] lies outside the core"
  }
}

# ===== Pins =================================================================

lappend checked pins
set edge_layers $::env(EDGE_PIN_LAYERS)
set end_layer $::env(END_PIN_LAYER)

proc edge_of {name} {
  switch -glob $name {
    west_*    { return west }
    east_*    { return east }
    south_*   { return south }
    north_*   { return north }
    clk       { return south }
    scan_en   { return south }
    scan_in*  { return south }
    scan_out* { return north }
    default   { return "" }
  }
}

set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail pins "$name has [llength $bpins] shapes"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set pins $name [list $x $y $layer]

  set edge [edge_of $name]
  switch $edge {
    west  { set touching [expr {[$box xMin] == [$die xMin]}]; set layers $edge_layers }
    east  { set touching [expr {[$box xMax] == [$die xMax]}]; set layers $edge_layers }
    south { set touching [expr {[$box yMin] == [$die yMin]}]; set layers $end_layer }
    north { set touching [expr {[$box yMax] == [$die yMax]}]; set layers $end_layer }
    default {
      fail pins "$name belongs to no interface"
      continue
    }
  }
  if {!$touching} {
    fail pins "$name is not on the $edge edge"
  }
  if {$layer ni $layers} {
    fail pins "$name is on $layer, the $edge edge uses $layers"
  }
}

# Bit order along each edge, and the slice halves on west and east
set buses {}
dict for {name place} $pins {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit {*}$place]
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
dict for {bus bits} $buses {
  set edge [edge_of $bus]
  set axis [expr {$edge in {west east} ? 2 : 1}]
  set previous ""
  set width [llength $bits]
  foreach entry [lsort -integer -index 0 $bits] {
    set position [lindex $entry $axis]
    if {$previous ne "" && $position <= $previous} {
      fail pins "$bus\[[lindex $entry 0]\] breaks the bit order on the $edge edge"
    }
    set previous $position
    if {$edge in {west east} && $width % 2 == 0} {
      set upper [expr {[lindex $entry 0] >= $width / 2}]
      if {$upper != ([lindex $entry 2] > $middle)} {
        fail pins "$bus\[[lindex $entry 0]\] lies beside the other slice"
      }
    }
  }
}

# The clock enters at the middle of the south edge
if {[dict exists $pins clk]} {
  set offset [expr {abs([lindex [dict get $pins clk] 0] - ([$die xMin] + [$die xMax]) / 2)}]
  if {$offset > 0.01 * [$die dx]} {
    fail pins "clk is [um $offset] um from the middle of the south edge"
  }
}

# ===== Cascade pins =========================================================
# Every north pin at the x of its south partner

lappend checked cascades
set pairs 0
dict for {name place} $pins {
  if {[regsub {^north_} $name south_ partner] || [regsub {^scan_out} $name scan_in partner]} {
    if {![dict exists $pins $partner]} {
      fail cascades "$name has no partner $partner"
      continue
    }
    lassign $place x - layer
    lassign [dict get $pins $partner] partner_x - partner_layer
    if {$x != $partner_x || $layer ne $partner_layer} {
      fail cascades "$name at x [um $x] on $layer, $partner at x [um $partner_x] on $partner_layer"
    }
    incr pairs
  }
}
puts "cascade pairs: $pairs"
if {$pairs == 0} {
  fail cascades "no north pin found"
}

# ===== Routing layers =======================================================

lappend checked layers
set top_level [[$tech findLayer M6] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set via_opcodes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail layers "pin [$bterm getName] on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne "M6"} {
        fail layers "supply pin [$bterm getName] on [$layer getName], expected M6"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail layers "supply wire of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $via_opcodes} {
        continue
      }
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail layers "wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# ===== Scan =================================================================
# Every flop a scan flop, its SE and every clock gate's SE on scan_en

lappend checked scan
set scan_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]

proc driven_by_scan_enable {net} {
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {$bterm eq $::scan_port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set scan_flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [plain [$inst getName]]
  set type [$master getName]
  if {[string match ICG* $type]} {
    incr gates
  } elseif {[string match $::env(SCAN_FLOP_TO)* $type]} {
    incr scan_flops
  } else {
    fail scan "$name is a $type, not a scan flop"
    continue
  }
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || ![driven_by_scan_enable [$enable getNet]]} {
    fail scan "SE of $name does not come from $::env(SCAN_ENABLE_PORT)"
  }
}
puts "scan flops: $scan_flops, clock gates: $gates"
if {$scan_flops == 0} {
  fail scan "no scan flop found"
}

# ===== Scan chains ==========================================================
# Each chain runs from its scan_in pin through one port buffer, from QN to SI
# of flop after flop, and through one port buffer to the scan_out pin of the
# same index; together the chains hold every scan flop once. Buffers that
# hold repair adds may stand on any link.

lappend checked chains

proc only_driver {net} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  return [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : ""}]
}

# SI pins on a net and behind the buffers and delay cells that the hold
# padding puts on it, and the nets reached through them
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master])} {
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net ne "NULL" && $out_net ni $nets} {
          lappend nets $out_net
        }
      }
    }
  }
  return $nets
}

proc scan_inputs {net} {
  set inputs {}
  foreach reached [buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $iterm
      }
    }
  }
  return $inputs
}

proc port_buffer_output {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    return ""
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    return ""
  }
  return [$buffer findITerm Y]
}

set on_chain {}
set chain_lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set start [port_buffer_output [$bterm getNet]]
  if {$start eq ""} {
    fail chains "scan_in\[$bit\] has no port buffer of its own"
    continue
  }
  set net [$start getNet]
  set length 0
  while {1} {
    set next [scan_inputs $net]
    if {[llength $next] != 1} {
      break
    }
    set flop [[lindex $next 0] getInst]
    set name [plain [$flop getName]]
    if {[dict exists $on_chain $name]} {
      fail chains "$name is reached twice"
      break
    }
    dict set on_chain $name $bit
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength [scan_inputs $net]] > 1} {
    fail chains "chain $bit forks after $length flops"
  }
  # The last QN may also drive logic; buffers alone lead to the pin
  set reached 0
  foreach out_net [lrange [buffered_nets $net] 1 end] {
    if {[lsearch -exact [lmap port [$out_net getBTerms] {$port getName}] "scan_out\[$bit\]"] >= 0} {
      set reached 1
    }
  }
  if {!$reached} {
    fail chains "chain $bit ends after $length flops without reaching scan_out\[$bit\] through a buffer"
  }
  if {$length == 0} {
    fail chains "chain $bit holds no flop"
  }
  lappend chain_lengths $length
}
set missing 0
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_FLOP_TO)* [[$inst getMaster] getName]] &&
      ![dict exists $on_chain [plain [$inst getName]]]} {
    incr missing
    if {$missing <= 5} {
      fail chains "[plain [$inst getName]] is on no chain"
    }
  }
}
if {$missing > 5} {
  fail chains "[expr {$missing - 5}] more flops are on no chain"
}
puts "chains: [llength $chain_lengths], flops [join $chain_lengths { }]"
if {[llength $chain_lengths] != 8} {
  fail chains "[llength $chain_lengths] chains, the tile has 8"
}

# ===== Register slots =======================================================
# Bit k of a bank lies in datapath row k of its slice, bits south to north,
# banks west to east in the order of the data flow, fixed before placement

lappend checked slots
set counts {a1 30 b 18 d 27 a2 30 ad 27 m0 48 m1 48 p 48 detect 1 bdetect 1}
set flag_rows {detect 48 bdetect 49}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.([a-z0-9]+)_q_reg(?:\[(\d+)\])?$} [plain [$inst getName]] -> slice bank bit] &&
      [dict exists $counts $bank]} {
    if {$bit eq ""} {
      set bit [dict get $flag_rows $bank]
    }
    dict set registers $slice $bank $bit $inst
  }
}
set slices [lsort -dictionary [dict keys $registers]]
if {[llength $slices] != 2} {
  fail slots "registers of [llength $slices] slices found, expected 2"
  set slices {}
}

set slice_h [expr {[$core dy] / 2.0}]
set pitch [expr {$slice_h / $::env(BIT_ROWS)}]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set flop_w [[[ord::get_db] findMaster $::env(SCAN_FLOP_TO)1_ASAP7_75t_L] getWidth]
set slotted 0

set index 0
foreach slice $slices {
  set slice_y0 [expr {[$core yMin] + $index * $slice_h}]
  set column {}
  dict for {bank count} $counts {
    if {![dict exists $registers $slice $bank] || [dict size [dict get $registers $slice $bank]] != $count} {
      fail slots "$slice bank $bank does not have $count registers"
      continue
    }
    set xs {}
    set previous ""
    foreach bit [lsort -integer [dict keys [dict get $registers $slice $bank]]] {
      set inst [dict get $registers $slice $bank $bit]
      set name [plain [$inst getName]]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        fail slots "$name is not fixed"
      }
      set box [$inst getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set low [expr {$slice_y0 + $bit * $pitch - $row_h / 2.0}]
      set high [expr {$slice_y0 + ($bit + 1) * $pitch + $row_h / 2.0}]
      if {$centre < $low || $centre > $high} {
        fail slots "$name at y [um $centre] is outside datapath row $bit of its slice"
      }
      if {$previous ne "" && $centre <= $previous} {
        fail slots "$name breaks the bit order of bank $bank"
      }
      set previous $centre
      lappend xs [$box xMin]
      incr slotted
    }
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    if {$east - $west > 2 * $flop_w} {
      fail slots "$slice bank $bank spreads over [um [expr {$east - $west}]] um, not one column"
    }
    dict set column $bank [expr {($west + $east) / 2.0}]
  }

  if {[dict size $column] == [dict size $counts]} {
    set inputs [tcl::mathfunc::max {*}[lmap bank {a1 b d a2} {dict get $column $bank}]]
    set products [lmap bank {m0 m1} {dict get $column $bank}]
    set results [lmap bank {p detect bdetect} {dict get $column $bank}]
    if {!($inputs < [dict get $column ad] && [dict get $column ad] < [tcl::mathfunc::min {*}$products] &&
          [tcl::mathfunc::max {*}$products] < [tcl::mathfunc::min {*}$results])} {
      fail slots "$slice banks are not west to east as input, AD, M, P"
    }
    if {$inputs > [$core xMin] + 0.25 * [$core dx] || [tcl::mathfunc::min {*}$results] < [$core xMin] + 0.85 * [$core dx]} {
      fail slots "$slice input banks are not at the west edge or P not at the east edge"
    }
  }
  incr index
}
puts "slotted registers: $slotted"

# ===== Verdict ==============================================================

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: clean ([join $checked {, }])"
