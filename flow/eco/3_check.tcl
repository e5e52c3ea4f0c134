# ---------------------------------------------------------------------------
# 3_check.tcl : router markers between changed and held nets
# ---------------------------------------------------------------------------
# The router's own rule check over the changed nets' area. A marker between
# a changed net and another net, or a tile's obstruction, becomes a keep-out of its own box on its
# layer for the next round (2_route.tcl), which the router then keeps its
# spacing from. Keep-outs a pitch wider left the router shorts that it could
# not repair in the crowded M2 and M3 of the strip. Markers of one net alone, or
# of unchanged nets, are the released layout's and are left to sign-off. A
# marker found again at the same place marks a box that no new cell may
# cover in the next round (eco_avoid.txt).
source [file dirname [info script]]/../segment/setup.tcl
source [file dirname [info script]]/../segment/trunk.tcl
open_design $out/eco_3_route.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set channel [open $out/eco_round_nets.txt]
set changed {}
set names [split [string trim [read $channel]] "\n"]
foreach name $names {
  dict set changed [string map {"\\" ""} $name] 1
}
close $channel

# The changed nets' area, with a margin of 2 um
set area {}
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "eco check: $name is not routed"
  }
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "wire"} {
      lassign $shape - - sx0 sy0 sx1 sy1
    } else {
      lassign $shape - - sx0 sy0
      set sx1 $sx0
      set sy1 $sy0
    }
    if {$area eq ""} {
      set area [list $sx0 $sy0 $sx1 $sy1]
    } else {
      lassign $area x0 y0 x1 y1
      set area [list [expr {min($x0, $sx0)}] [expr {min($y0, $sy0)}] [expr {max($x1, $sx1)}] [expr {max($y1, $sy1)}]]
    }
  }
}
lassign $area x0 y0 x1 y1
set margin [expr {2 * $dbu}]
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

drt::check_drc -box $area -output_file $out/reports/eco_3_check.rpt -marker_name eco_check

# Markers of the report: type, sources, box in um and layer
set channel [open $out/reports/eco_3_check.rpt]
set text [read $channel]
close $channel
set found {}
foreach {- type sources bx0 by0 bx1 by1 layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  set nets [lsort -unique [lmap source $sources {
    expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}
  }]]
  set others [lsort -unique [lmap source $sources {expr {[string match inst:* $source] ? $source : [continue]}}]]
  set ours [llength [lmap net $nets {expr {[dict exists $changed $net] ? $net : [continue]}}]]
  if {[llength $nets] + [llength $others] < 2 || $ours == 0} {
    continue
  }
  # A marker thinner than the layer's width is widened to it
  set width [[$tech findLayer $layer] getWidth]
  set box {}
  foreach {low high} [list [expr {round($bx0 * $dbu)}] [expr {round($bx1 * $dbu)}] \
      [expr {round($by0 * $dbu)}] [expr {round($by1 * $dbu)}]] {
    if {$high - $low < $width} {
      set middle [expr {($low + $high) / 2}]
      set low [expr {$middle - $width / 2}]
      set high [expr {$low + $width}]
    }
    lappend box $low $high
  }
  lassign $box x_low x_high y_low y_high
  lappend found [list $layer $x_low $y_low $x_high $y_high]
  puts "marker: $type on $layer at $bx0 $by0 between [join [concat $nets $others] { and }]"
}

# A marker that the round before found at the same place is at a pin that
# the keep-out cannot free: the new cells stay off its box from the next
# round on (1_patch.tcl)
set previous {}
if {[file exists $out/eco_markers.txt]} {
  set channel [open $out/eco_markers.txt]
  set previous [split [string trim [read $channel]] "\n"]
  close $channel
}
set channel [open $out/eco_avoid.txt a]
foreach box $found {
  if {[lsearch -exact $previous $box] >= 0} {
    puts $channel [lrange $box 1 end]
    puts "marker again at [lrange $box 1 end] on [lindex $box 0]: no new cell over it"
  }
}
close $channel

set channel [open $out/eco_markers.txt w]
foreach box $found {
  puts $channel $box
}
close $channel
puts "eco check: [llength $found] markers between a changed net and another"
