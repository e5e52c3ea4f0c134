# ---------------------------------------------------------------------------
# repair.tcl : timing repair in every mode, after the clock tree
# ---------------------------------------------------------------------------

# ===== Hold delay cells =====================================================
# A register data or scan input pin short of hold gets one delay cell on its
# own branch, shared by the pins of its net that are short too, before the
# hold repair pads what is still short with buffers. The cell never drives the branch
# of a bypass chain or a clock gate enable, which need no hold delay, and it
# replaces a chain of buffers at a third of their energy a transition.

proc pad_hold_branches {} {
  set cells $::env(HOLD_DELAY_CELLS)
  if {[llength $cells] == 0} {
    return
  }
  set margin $::env(HOLD_MARGIN_PS)
  set reserve $::env(HOLD_DELAY_SETUP_RESERVE_PS)

  # Pins short of hold, by net
  set short {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] ni {D SI}} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $margin} {
      continue
    }
    dict lappend short [get_full_name [get_nets -of_objects $pin]] [list $pin [expr {$margin - $slack}]]
  }

  unset_dont_use $cells
  set count 0
  set skipped 0
  foreach net [lsort [dict keys $short]] {
    set loads {}
    set need 0
    set setup 1e9
    set x 0
    set y 0
    foreach entry [dict get $short $net] {
      lassign $entry pin pin_need
      lappend loads $pin
      set need [expr {max($need, $pin_need)}]
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }

    # Smallest cell that covers the need at FF, within the setup reserve
    set chosen ""
    foreach {cell delay_ff delay_ss} $::env(HOLD_DELAY_TABLE) {
      if {$setup - $delay_ss < $reserve} {
        break
      }
      set chosen $cell
      if {$delay_ff >= $need} {
        break
      }
    }
    if {$chosen eq ""} {
      incr skipped
      continue
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {double($x) / [llength $loads] / $dbu}] [expr {double($y) / [llength $loads] / $dbu}]]
    insert_buffer -buffer_cell $chosen -net [get_nets $net] -load_pins $loads \
      -location $location -buffer_name delay_$count -net_name delay_net_$count
    incr count
  }
  set_dont_use $cells
  puts "Hold delay cells inserted: $count, nets left for lack of setup slack: $skipped"
}

proc repair_modes {} {
  repair_design
  repair_timing -setup -repair_tns 100
  pad_hold_branches
  pad_hold_branches
  repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN_PS) -repair_tns 100

  # Hold in the shift and bypass modes. scan_en is held here but free in
  # shift mode, where it reaches every SE pin and clock gate from the mean
  # clock arrival, early enough at FF to break hold. The depth attributes are
  # held here and in shift mode, which leaves the chain hops out of their
  # registers untimed; only the bypass mode frees them. Both cases are
  # lifted, scan_en takes the shift mode's minimum delay with the crossing
  # share as its maximum, and hold alone is repaired before the functional
  # constraints are read again.
  set port [get_ports $::env(SCAN_ENABLE_PORT)]
  set outside [at_mean_arrival clk]
  unset_case_analysis $port
  foreach bit {0 1 2 3 4 5 6 7} {
    unset_case_analysis [get_pins "*config_q_reg\[$bit\]/QN"]
  }
  set_input_delay {*}$outside -min 0 $port
  set_input_delay {*}$outside -max 245 $port
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

  # Setup in the bypass mode, at its rated clock with every depth attribute
  # free. Its chains from the west pins through both slices to north_p came
  # 22.8 ps short of 4,200 ps once the west inputs were padded for hold, and
  # the functional repair never sees them. Every functional path keeps its
  # slack at this clock.
  foreach bit {0 1 2 3 4 5 6 7} {
    unset_case_analysis [get_pins "*config_q_reg\[$bit\]/QN"]
  }
  read_sdc constraints/tile_bypass.sdc
  set_propagated_clock [all_clocks]
  repair_timing -setup -setup_margin $::env(BYPASS_SETUP_MARGIN_PS)

  read_sdc constraints/tile_func.sdc
  set_propagated_clock [all_clocks]
}
