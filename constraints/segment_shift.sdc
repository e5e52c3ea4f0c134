# ---------------------------------------------------------------------------
# segment_shift.sdc : scan shift mode of the segment
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF

# ===== Clocks ===============================================================

set period 10000
create_clock -name clk     -period $period [get_ports clk]
create_clock -name cfg_clk -period $period [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ===== On-chip variation ====================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ===== Test =================================================================

# Every scan flop takes SI and every clock gate is open while the chains shift
set_case_analysis 1 [get_ports scan_en]

# ===== Port loads ===========================================================

# A timing view is written without the drivers, since the driver of the
# clock port would count into every arc of the view
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ===== Port budgets =========================================================
# Counted from the mean clock arrival at the registers. The whole fabric
# shifts at this clock, so each budget keeps its functional share of the
# period and neighbouring blocks see the same split.

source /opt/signoff/sdc.tcl
# The flat timing script, which sees every tile register as the segment's
# own, names the strip's registers as the reference instead
if {[info exists flat_reference]} {
  set core_outside $flat_reference
} else {
  set core_outside [at_mean_arrival clk]
}
set config_outside [at_mean_arrival cfg_clk]
set core_scale     [expr {$period / 1176.0}]
set config_scale   [expr {$period / 2352.0}]

set west_inputs [get_ports west_*]
set_input_delay  {*}$core_outside -max [expr {round(470 * $core_scale)}] $west_inputs
set_input_delay  {*}$core_outside -min 0 $west_inputs

set east_outputs [get_ports east_*]
set_output_delay {*}$core_outside -max [expr {round(470 * $core_scale)}] $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

set south_inputs [get_ports south_*]
set_input_delay  {*}$core_outside -max [expr {round(529 * $core_scale)}] $south_inputs
set_input_delay  {*}$core_outside -min 0 $south_inputs

set north_outputs [get_ports north_*]
set_output_delay {*}$core_outside -max [expr {round(764 * $core_scale)}] $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay  {*}$config_outside -max [expr {round(1176 * $config_scale)}] $axi_inputs
set_input_delay  {*}$config_outside -min 0 $axi_inputs
set_output_delay {*}$config_outside -max [expr {round(1176 * $config_scale)}] $axi_outputs
set_output_delay {*}$config_outside -min 0 $axi_outputs

set core_half [expr {$period / 2}]
set_input_delay  {*}$core_outside -max $core_half [get_ports {rst_n scan_in*}]
set_input_delay  {*}$core_outside -min 0 [get_ports {rst_n scan_in*}]
set_output_delay {*}$core_outside -max $core_half [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

set_input_delay  {*}$config_outside -max $core_half [get_ports scan_cfg_in]
set_input_delay  {*}$config_outside -min 0 [get_ports scan_cfg_in]
set_output_delay {*}$config_outside -max $core_half [get_ports scan_cfg_out]
set_output_delay {*}$config_outside -min 0 [get_ports scan_cfg_out]
