# ---------------------------------------------------------------------------
# segment_func.sdc : functional mode of the segment
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF

# ===== Clocks ===============================================================
# Both clocks enter as pins and are related: cfg_clk rises with every second
# rising edge of clk

set core_period   1176
set config_period 2352
create_clock -name clk     -period $core_period   [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ===== On-chip variation ====================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ===== Test =================================================================

# Shift paths through SI are timed in the shift mode, never at these clocks;
# scan_en is also the test enable of every clock gate
set_case_analysis 0 [get_ports scan_en]

# ===== Port loads ===========================================================

# A timing view is written without the drivers, since the driver of the
# clock port would count into every arc of the view
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ===== Port budgets =========================================================
# Counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl
# The flat timing script, which sees every tile register as the segment's
# own, names the strip's registers as the reference instead
if {[info exists flat_reference]} {
  set core_outside $flat_reference
} else {
  set core_outside [at_mean_arrival clk]
}
set config_outside [at_mean_arrival cfg_clk]

# West operands and controls, east results, beside abutting switch boxes
set west_inputs [get_ports west_*]
set_input_delay  {*}$core_outside -max 470 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs

set east_outputs [get_ports east_*]
set_output_delay {*}$core_outside -max 470 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# Cascades from and to the neighbouring segments. Two abutted segments that
# each pass must also close the path from the top P register of one to the
# boundary register of the next in one cycle, so the two delays together
# must cover the usable 1,141 ps: both are held tighter than the
# specification's 412 ps and 647 ps, which add up to 1,059 ps.
set south_inputs [get_ports south_*]
set_input_delay  {*}$core_outside -max 529 $south_inputs
set_input_delay  {*}$core_outside -min 0   $south_inputs

set north_outputs [get_ports north_*]
set_output_delay {*}$core_outside -max 764 $north_outputs
set_output_delay {*}$core_outside -min 0   $north_outputs

# AXI4-Lite slave, on the configuration clock
set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay  {*}$config_outside -max 1176 $axi_inputs
set_input_delay  {*}$config_outside -min 0    $axi_inputs
set_output_delay {*}$config_outside -max 1176 $axi_outputs
set_output_delay {*}$config_outside -min 0    $axi_outputs

# Reset and scan ports have no budget in the specification: half a cycle of
# their own clock each, so a path that joins two of them fits one cycle
set core_half   [expr {$core_period / 2}]
set config_half [expr {$config_period / 2}]

set_input_delay  {*}$core_outside   -max $core_half   [get_ports {rst_n scan_in*}]
set_input_delay  {*}$core_outside   -min 0            [get_ports {rst_n scan_in*}]
set_output_delay {*}$core_outside   -max $core_half   [get_ports scan_out*]
set_output_delay {*}$core_outside   -min 0            [get_ports scan_out*]

set_input_delay  {*}$config_outside -max $config_half [get_ports scan_cfg_in]
set_input_delay  {*}$config_outside -min 0            [get_ports scan_cfg_in]
set_output_delay {*}$config_outside -max $config_half [get_ports scan_cfg_out]
set_output_delay {*}$config_outside -min 0            [get_ports scan_cfg_out]
