# ---------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the segment through every tile
# ---------------------------------------------------------------------------

set start  [clock seconds]
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
file mkdir $out

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Output of a command, kept for parsing, with its errors passed on
proc capture {variable body} {
  upvar 1 $variable text
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  return -options $options $result
}

proc warnings {text} {
  return [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $text]
}

proc step {name} {
  puts "flat_timing: $name done at [expr {[clock seconds] - $::start}] s"
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Ends the session with the summary line once nothing more can be checked
proc finish {figures} {
  set result [expr {[llength $::failures] == 0 ? "PASS" : "FAIL"}]
  set line "flat_timing mode=$::mode corner=$::corner"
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

if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
  finish {}
}
if {$mode ni {func shift bypass}} {
  fail "mode $mode is none of func, shift, bypass"
  finish {}
}

# ===== Liberty and netlists =================================================

# The kit's Liberty puts timing groups on output pins
suppress_msg 1212

foreach lib $::env(FLAT_LIBS) {
  if {![file exists $lib]} {
    fail "Liberty $lib is missing"
    continue
  }
  read_liberty $lib
}

foreach netlist [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_SEGMENT_NETLIST)] {
  if {![file exists $netlist]} {
    fail "netlist $netlist is missing"
    finish {}
  }
  read_verilog $netlist
}
if {[catch {link_design $::env(FLAT_TOP)} message]} {
  fail "link of $::env(FLAT_TOP): $message"
  finish {}
}

# No input port may share its net with a driver inside, as when a netlist
# names a port's net after an inner one
foreach port [all_inputs] {
  set iterator [[sta::get_port_pin $port] connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf] && [$pin is_driver]} {
      fail "input port [get_full_name $port] drives the same net as [get_full_name $pin]"
    }
  }
  $iterator finish
}

# A module or cell that neither netlist nor Liberty defines is linked as an
# empty black box, and the paths through it vanish
set leaves 0
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  if {[get_property $cell liberty_cell] eq ""} {
    lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $black_boxes] > 0} {
  fail "[llength $black_boxes] black boxes after the link, first [lindex $black_boxes 0]"
}

set tiles {}
foreach cell [get_cells -filter "ref_name == $::env(FLAT_TILE_TOP)" *] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != $::env(FLAT_TILES)} {
  fail "[llength $tiles] instances of $::env(FLAT_TILE_TOP) linked, $::env(FLAT_TILES) expected"
}
if {[llength $failures] > 0} {
  finish {}
}

step link

# ===== Parasitics ===========================================================
# The segment's SPEF comes first: each net it names is made afresh, and the
# tiles' SPEFs, read under their instances, then add their parts to the
# nets that cross the tile pins

proc read_parasitics {file args} {
  if {![file exists $file]} {
    fail "SPEF $file is missing"
    finish {}
  }
  capture text {read_spef {*}$args $file}
  foreach line [warnings $text] {
    fail "SPEF $file: $line"
  }
}

read_parasitics $::env(FLAT_SEGMENT_SPEF)
foreach tile $tiles {
  read_parasitics $::env(FLAT_TILE_SPEF) -path $tile
}

step parasitics

# ===== Tile constraints =====================================================
# The tile's SDC for the mode is run in an interpreter of its own in which
# the constraint commands only record their arguments: case analysis on the
# tile's leaf pins and the period of its clock

set failures_before_constraints [llength $failures]

proc read_tile_sdc {file} {
  set reader [interp create]
  $reader eval {
    set cases {}
    set periods {}
    set unread {}
    rename source {}
    proc unknown {args} {
      return {}
    }
    proc get_pins {args} {
      if {[llength $args] != 1} {
        lappend ::unread "get_pins $args"
      }
      return [list pins [lindex $args end]]
    }
    proc get_ports {args} {
      return [list ports [lindex $args end]]
    }
    proc set_case_analysis {value objects} {
      switch [lindex $objects 0] {
        pins    { lappend ::cases $value [lindex $objects 1] }
        ports   {}
        default { lappend ::unread "set_case_analysis $value $objects" }
      }
    }
    proc create_clock {args} {
      array set option {-name {} -period {}}
      array set option [lrange $args 0 end-1]
      lappend ::periods $option(-name) $option(-period)
    }
  }
  $reader eval [list set file $file]
  $reader eval {
    set channel [open $file]
    set text [read $channel]
    close $channel
    eval $text
  }
  set result [list cases [$reader eval {set cases}] periods [$reader eval {set periods}] \
    unread [$reader eval {set unread}]]
  interp delete $reader
  return $result
}

set tile_sdc $::env(FLAT_TILE_SDC)
if {![file exists $tile_sdc]} {
  fail "tile constraints $tile_sdc are missing"
  finish {}
}
if {[catch {read_tile_sdc $tile_sdc} tile_constraints]} {
  fail "tile constraints $tile_sdc: $tile_constraints"
  finish {}
}
foreach line [dict get $tile_constraints unread] {
  fail "tile constraints $tile_sdc: cannot carry over $line"
}

# ===== Segment constraints ==================================================
# Read once the parasitics are in, so that the mean clock arrival from which
# the port budgets count is that of the extracted trees

set ::clock_tree_built 1
set segment_sdc $::env(FLAT_SEGMENT_SDC)
if {![file exists $segment_sdc]} {
  fail "segment constraints $segment_sdc are missing"
  finish {}
}

# Sign-off counts the port budgets from the segment's own registers, the
# strip's, as the tiles are macros there. Flat, every tile register would
# join the mean, so the constraints take the strip register nearest the
# strip's mean arrival as their reference instead.
create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [get_clocks clk]
set strip_pins {}
foreach cell [get_cells -quiet u_strip.*] {
  set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {$pin eq "" || [llength [get_property $pin clocks]] != 1 || [get_name [get_property $pin clocks]] ne "clk"} {
    continue
  }
  lappend strip_pins $pin
}
if {[llength $strip_pins] == 0} {
  fail "no strip register on clk"
  finish {}
}
set middles [lmap pin $strip_pins {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}]
set strip_mean [expr {[::tcl::mathop::+ {*}$middles] / [llength $middles]}]
set nearest {}
foreach pin $strip_pins middle $middles {
  if {$nearest eq "" || abs($middle - $strip_mean) < $nearest_offset} {
    set nearest $pin
    set nearest_offset [expr {abs($middle - $strip_mean)}]
  }
}
set ::flat_reference [list -clock clk -reference_pin $nearest]
if {[catch {capture text {read_sdc $segment_sdc}} message]} {
  fail "segment constraints $segment_sdc: $message"
  finish {}
}
foreach line [warnings $text] {
  fail "segment constraints $segment_sdc: $line"
}

# Bypass mode: the tile's bypass clock, and the configuration clock at twice
# its period as in the functional mode. Redefined clocks keep their port
# delays and uncertainty.
if {$mode eq "bypass"} {
  set periods [dict get $tile_constraints periods]
  if {![dict exists $periods clk] || ![string is double -strict [dict get $periods clk]]} {
    fail "no clk period in $tile_sdc"
    finish {}
  }
  set bypass_period [dict get $periods clk]
  create_clock -name clk     -period $bypass_period [get_ports clk]
  create_clock -name cfg_clk -period [expr {2 * $bypass_period}] [get_ports cfg_clk]
}

# Shift mode: scan_en is held at 1 on the scan flops' SE pins rather than
# at the port. Held at the port it would also give every clock gate a
# constant test enable, through which OpenSTA passes no clock edge, and every
# gated register would go untimed. The gates' test enables are timed instead
# from the port, with half a cycle as the segment gives its other test ports.
if {$mode eq "shift"} {
  if {![info exists ::core_outside] || ![info exists ::core_half]} {
    fail "$segment_sdc sets no core_outside or core_half for the scan_en delay"
    finish {}
  }
  set scan_enables {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend scan_enables $pin
    }
  }
  if {[llength $scan_enables] == 0} {
    fail "no scan flop SE pin found"
    finish {}
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  puts "flat_timing: scan_en held at 1 on [llength $scan_enables] scan flop SE pins"
  set_input_delay {*}$::core_outside -max $::core_half [get_ports scan_en]
  set_input_delay {*}$::core_outside -min 0 [get_ports scan_en]
}

# Depth attributes held on every tile's own registers. Each line must find
# its pins in every tile, and as many in each.
set case_pins 0
foreach {value pattern} [dict get $tile_constraints cases] {
  set counts {}
  foreach tile $tiles {
    set pins [get_pins -quiet $tile/$pattern]
    lappend counts [llength $pins]
    if {[llength $pins] > 0} {
      set_case_analysis $value $pins
      incr case_pins [llength $pins]
    }
  }
  if {[lsearch -exact $counts 0] >= 0 || [llength [lsort -unique $counts]] != 1} {
    fail "case analysis $value on $pattern finds {$counts} pins in the tiles"
  }
}
puts "flat_timing: [expr {[llength [dict get $tile_constraints cases]] / 2}] case analysis lines of $tile_sdc\
on $case_pins pins"

# Bypass chain rule, found here and applied for setup alone, after hold has
# been timed with every depth free. In every tile the top slice keeps a
# register behind each north cascade output, so that no bypassed chain
# crosses a tile edge (specification, section Rated configuration). Each
# value is the inverse of the stored bit, held on its register's QN pin.
set chain_rule {}
if {$mode eq "bypass"} {
  foreach tile $tiles {
    set top $tile/u_attributes1
    # PREG = 1: north_p from the P register
    lappend chain_rule 0 "$top.config_q_reg\[7\]/QN"
    # BREG = 1: north_b from the B register
    lappend chain_rule 0 "$top.config_q_reg\[2\]/QN"
    # AREG = 2: north_a from A1 or A2, whichever ACOUT_SEL picks
    lappend chain_rule 0 "$top.config_q_reg\[1\]/QN"
  }
  foreach {value name} $chain_rule {
    if {[llength [get_pins -quiet $name]] != 1} {
      fail "chain rule: no pin $name"
    }
  }
  puts "flat_timing: chain rule on [expr {[llength $chain_rule] / 2}] pins, held for setup alone"
}

set_propagated_clock [all_clocks]

# Timing under constraints that did not apply as written means nothing
if {[llength $failures] > $failures_before_constraints} {
  finish {}
}

step constraints

# ===== Annotation ===========================================================
# A driver with loads must have its whole network. Drivers with no load (the
# clock trees' dummy loads, ties of unused nets) have nothing to annotate and
# are only counted.

capture text {report_parasitic_annotation -report_unannotated}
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

set unannotated_text [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $text] 1]
set floating 0
set unannotated {}
set unfound {}
foreach name [regexp -all -inline {\S+} $unannotated_text] {
  set name [string map {\\ {}} $name]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {[llength $pin] != 1} {
    lappend unfound $name
  } elseif {[load_count $pin] == 0} {
    incr floating
  } else {
    lappend unannotated $name
  }
}
if {[llength $unfound] > 0} {
  fail "[llength $unfound] unannotated drivers not found by name, first [lindex $unfound 0]"
}
if {[llength $unannotated] + [llength $unfound] + $floating != $unannotated_count} {
  fail "$unannotated_count unannotated drivers reported,\
[expr {[llength $unannotated] + [llength $unfound] + $floating}] read from the report"
}

set max_unannotated $::env(FLAT_MAX_UNANNOTATED)
if {[llength $unannotated] > $max_unannotated} {
  fail "[llength $unannotated] unannotated drivers with loads, at most $max_unannotated allowed,\
first [lindex $unannotated 0]"
}
if {$partial_count > $max_unannotated} {
  fail "$partial_count partially annotated drivers, at most $max_unannotated allowed"
}

step annotation

# ===== Constraint coverage ==================================================
# Every register clocked and every endpoint constrained

capture text {check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks}
set channel [open $out/check_setup.txt w]
puts $channel $text
close $channel
set lines [warnings $text]
if {[llength $lines] > 0} {
  fail "check_setup: [lindex $lines 0]"
}

# ===== Slack and tile crossings =============================================
# Each check in turn, hold first in the bypass mode so that the chain rule
# can then be applied for setup. The reports list setup ahead of hold in
# every mode.

set checks {setup max hold min}
if {$mode eq "bypass"} {
  set checks {hold min setup max}
}

proc path_summary {path} {
  return [format "%9.1f  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Paths through the tile pins, by the pins they cross and by the block that
# receives them: from the strip into tile 0, between neighbouring tiles both
# ways, and from the top tile to the north_ ports
set crossings [list \
  "P cascade"         $tiles {south_p*} \
  "A and B cascades"  $tiles {south_a* south_b*} \
  "configuration bus" $tiles {south_cfg_*} \
  "read data"         $tiles {south_rdata*} \
  "debug chain"       $tiles {south_debug*} \
  "reset"             $tiles {south_rst_n} \
  "scan chains"       $tiles {scan_in*} \
  "north ports"       [lindex $tiles end] {north_a* north_b* north_p* scan_out*} \
]

proc receiver {pin} {
  if {[regexp {^([^/]+)/} [get_full_name $pin] -> instance] && $instance in $::tiles} {
    return $instance
  }
  if {[$pin is_top_level_port]} {
    return ports
  }
  return segment
}

# Clock arrival at the first cells behind each tile's clock pin
set arrival_lines [list [format "%-18s %10s %10s" tile "late ps" "early ps"]]
foreach tile $tiles {
  set late {}
  set early {}
  set iterator [[get_pins $tile/clk] connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf] && [$pin is_load] && [string first $tile/ [get_full_name $pin]] == 0} {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  $iterator finish
  if {[llength $late] == 0} {
    fail "no cell behind the clock pin of $tile"
    continue
  }
  lappend arrival_lines [format "%-18s %10.1f %10.1f" $tile [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early]]
}

file delete $out/crossings.rpt
set slack_lines [dict create]
set endpoint_lines [dict create]
set crossing_lines [dict create]
set check_figures [dict create]
set class_worst [dict create]

foreach {check delay} $checks {
  if {$mode eq "bypass" && $check eq "setup"} {
    foreach {value name} $chain_rule {
      set_case_analysis $value [get_pins $name]
    }
    puts "flat_timing: chain rule applied for setup"
  }

  # Worst and total slack
  set worst [ps [sta::worst_slack_cmd $delay]]
  if {abs($worst) > 1e6} {
    fail "no $check path is timed"
  } else {
    set total [ps [sta::total_negative_slack_cmd $delay]]
    set failing [sta::endpoint_violation_count $delay]
    dict set slack_lines $check [format "%-6s %10s %12s %9d" $check $worst $total $failing]
    dict set check_figures $check [list ${check}_wns_ps $worst ${check}_tns_ps $total ${check}_failing $failing]
    if {$worst < 0} {
      fail "$check slack $worst ps at $corner in $mode, $failing endpoints failing"
    }
  }

  # Worst endpoints, and the worst endpoint whose worst path is of each kind,
  # among the 2,000 worst endpoints of each path group
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 2000 -endpoint_path_count 1]
  set lines [list "\nWorst $check endpoints\n" [format "%9s  %-60s %s" "slack ps" startpoint endpoint]]
  foreach path [lrange $paths 0 19] {
    lappend lines [path_summary $path]
  }
  dict set endpoint_lines $check $lines
  foreach path $paths {
    if {[[get_property $path startpoint] is_top_level_port]} {
      set class "from input ports"
    } elseif {[[get_property $path endpoint] is_top_level_port]} {
      set class "to output ports"
    } else {
      set class "register to register"
    }
    if {![dict exists $class_worst $class $check]} {
      dict set class_worst $class $check [format %.1f [get_property $path slack]]
    }
  }
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/$check.rpt
  step "$check slack"

  # Crossings
  set worst_crossing {}
  set by_receiver [dict create]
  set lines [list "\n[string totitle $check] by crossing\n" \
    [format "%-18s %9s  %-60s %s" crossing "slack ps" startpoint endpoint]]
  foreach {name instances patterns} $crossings {
    set pins {}
    foreach instance $instances {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $instance/$pattern]
      }
    }
    if {[llength $pins] == 0} {
      fail "crossing $name: no tile pin matches $patterns"
      continue
    }
    set paths [find_timing_paths -path_delay $delay -through $pins -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      lappend lines [format "%-18s %9s" $name "no path"]
      continue
    }
    set path [lindex $paths 0]
    lappend lines [format "%-18s %s" $name [path_summary $path]]
    if {$worst_crossing eq "" || [get_property $path slack] < [lindex $worst_crossing 0]} {
      set worst_crossing [list [get_property $path slack] $name \
        [get_property $path startpoint] [get_property $path endpoint]]
    }
    foreach path $paths {
      set block [receiver [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $by_receiver $block] || $slack < [lindex [dict get $by_receiver $block] 0]} {
        dict set by_receiver $block [list $slack $name]
      }
    }
  }

  lappend lines "\n[string totitle $check] by receiving block\n" [format "%-18s %9s  %s" block "slack ps" crossing]
  foreach block [concat segment $tiles ports] {
    if {[dict exists $by_receiver $block]} {
      lassign [dict get $by_receiver $block] slack name
      lappend lines [format "%-18s %9.1f  %s" $block $slack $name]
    }
  }
  dict set crossing_lines $check $lines

  if {$worst_crossing eq ""} {
    fail "no $check path crosses a tile pin"
    dict set check_figures crossing_$check [list crossing_${check}_ps none]
  } else {
    lassign $worst_crossing slack name startpoint endpoint
    dict set check_figures crossing_$check [list crossing_${check}_ps [format %.1f $slack]]
    report_checks -path_delay $delay -from $startpoint -to $endpoint \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out/crossings.rpt
  }
  step "$check crossings"
}

# ===== Reports ==============================================================

set report [open $out/timing.txt w]
puts $report "Flat timing of $::env(FLAT_TOP), mode $mode, corner $corner\n"
if {$mode eq "bypass"} {
  puts $report "Hold with every depth attribute free, setup under the chain rule\n"
}
puts $report [format "%-6s %10s %12s %9s" check "worst ps" "total ps" failing]
foreach check {setup hold} {
  if {[dict exists $slack_lines $check]} {
    puts $report [dict get $slack_lines $check]
  }
}

# Port paths count from the strip register nearest the strip's mean arrival
if {[info exists ::core_outside] && [set index [lsearch -exact $::core_outside -reference_pin]] >= 0} {
  set reference [lindex $::core_outside [expr {$index + 1}]]
  puts $report [format "\nPort budgets of clk count from %s (clock arrival %.1f ps late, %.1f ps early)" \
    [get_full_name $reference] [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
}

foreach check {setup hold} {
  puts $report [join [dict get $endpoint_lines $check] \n]
}

puts $report "\nWorst endpoint by the kind of its worst path (- beyond the 2,000 worst of each group)\n"
puts $report [format "%-24s %10s %10s" "worst path" "setup ps" "hold ps"]
foreach class {"register to register" "from input ports" "to output ports"} {
  set line [format "%-24s" $class]
  foreach check {setup hold} {
    append line [format " %10s" [expr {[dict exists $class_worst $class $check] ?
      [dict get $class_worst $class $check] : "-"}]]
  }
  puts $report $line
}
close $report

set crossing_report [open $out/crossings.txt w]
puts $crossing_report "Tile crossings of $::env(FLAT_TOP), mode $mode, corner $corner"
puts $crossing_report "\nClock arrival in each tile\n"
puts $crossing_report [join $arrival_lines \n]
foreach check {setup hold} {
  puts $crossing_report [join [dict get $crossing_lines $check] \n]
}
close $crossing_report

set figures [list period_ps [format %.0f [get_property [get_clocks clk] period]]]
foreach key {setup hold crossing_setup crossing_hold} {
  if {[dict exists $check_figures $key]} {
    lappend figures {*}[dict get $check_figures $key]
  }
}
lappend figures cells $leaves unannotated [llength $unannotated] partial $partial_count floating $floating \
  runtime_s [expr {[clock seconds] - $start}]
finish $figures
