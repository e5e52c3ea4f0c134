# ---------------------------------------------------------------------------
# 2_route.tcl : routing of the ECO's changed nets alone
# ---------------------------------------------------------------------------
# The detailed router moves neighbouring nets and the clock trunks when it
# routes on a routed database, whatever their wire type. Every net that the
# ECO leaves unchanged is therefore held as special wiring (trunk.tcl,
# hold_nets), and only the changed nets keep guides and are routed, below
# ECO_TOP_LAYER. 3_release.tcl gives the held nets their wires back in a
# session of its own.
#
# The router keeps held wires at the LEF's spacing but does not judge the
# corner-spacing and end-of-line rules of M2 to M4 against them, so
# 3_check.tcl finds such markers between a changed net and a held one after
# each round. The next round routes the changed nets again from the patched
# database with the layer kept out at each marker that any round found
# (eco_keep_outs.txt).
source [file dirname [info script]]/../segment/setup.tcl
source [file dirname [info script]]/../segment/trunk.tcl
open_design $out/eco_round.odb
set block [ord::get_db_block]

set channel [open $out/eco_round_nets.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
set route {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set route $name 1
}

# Guides for the changed nets, among all the others
set layers $::env(SEGMENT_MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers $::env(SEGMENT_ROUTING_ADJUSTMENT)
global_route -allow_congestion -verbose

set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $route [$net getName]]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco route: [$net getName] was not routed before the ECO"
    }
    $net clearGuides
    continue
  }
  lappend others $net
}
set held [hold_nets $block $others]

set keep_outs {}
if {[file exists $out/eco_keep_outs.txt]} {
  set channel [open $out/eco_keep_outs.txt]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line ne ""} {
      lappend keep_outs [keep_out $block {*}$line]
    }
  }
  close $channel
}
set channel [open $out/eco_held.txt w]
puts $channel $held
close $channel

detailed_route -output_drc $out/reports/eco_2_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(SEGMENT_ROUTE_ITERATIONS)
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

set violations 0
if {[file exists $out/reports/eco_2_route_drc.rpt]} {
  set channel [open $out/reports/eco_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set unrouted 0
foreach name [dict keys $route] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    incr unrouted
  }
}
set report [open $out/reports/eco_2_route.txt w]
puts $report "nets routed [dict size $route], nets held $held, keep-outs [llength $keep_outs]"
puts $report "router violations $violations, unrouted $unrouted"
close $report
if {$unrouted > 0} {
  error "eco route: $unrouted changed nets left unrouted"
}
save_design $out/eco_2_route_held.odb
