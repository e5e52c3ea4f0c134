# ---------------------------------------------------------------------------
# segment_clocks_config_early.tcl : cfg_clk delay chain removed
# ---------------------------------------------------------------------------
# expect: cfg_clk registers are clocked -[0-9.]+ ps from the bridge's clk registers
foreach inst [$block getInsts] {
  if {![string match clock_config_delay_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm [$output getITerms] {
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
