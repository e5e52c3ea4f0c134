# ---------------------------------------------------------------------------
# repair.tcl : timing repair in every mode, after the clock tree
# ---------------------------------------------------------------------------

proc repair_modes {} {
  repair_design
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
