# ---------------------------------------------------------------------------
# tile_shift.sdc : scan shift mode of the tile
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF

# ===== Clock ================================================================

set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ===== On-chip variation ====================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ===== Rated configuration ==================================================
# Every flop shifts its SI while scan_en is 1, so the depth attributes only
# shape the capture paths timed beside the chains here. They are held at
# the rated setting as in the functional mode, on the QN pins of their
# registers, so each value below is the inverse of the stored bit; bypass
# settings have their own rated clock in the bypass mode.

# AREG = 2, bit 1 set: A1 stays in the A path
set_case_analysis 0 [get_pins {*config_q_reg[1]/QN}]
# AREG = 2, bit 0 clear: A2 stays in the A path
set_case_analysis 1 [get_pins {*config_q_reg[0]/QN}]
# BREG = 1: B register in, west B pins to the multiplier cut
set_case_analysis 0 [get_pins {*config_q_reg[2]/QN}]
# CREG = 1: C register in, west C pins to the ALU cut
set_case_analysis 0 [get_pins {*config_q_reg[3]/QN}]
# DREG = 1: D register in, west D pins to the pre-adder cut
set_case_analysis 0 [get_pins {*config_q_reg[4]/QN}]
# ADREG = 1: AD register in, pre-adder to multiplier cut
set_case_analysis 0 [get_pins {*config_q_reg[5]/QN}]
# MREG = 1: M registers in, multiplier to ALU cut
set_case_analysis 0 [get_pins {*config_q_reg[6]/QN}]
# PREG = 1: P register in, ALU to east and north pins cut
set_case_analysis 0 [get_pins {*config_q_reg[7]/QN}]

# ===== Port loads ===========================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ===== Port budgets =========================================================
# Counted from the mean clock arrival at the registers. The whole fabric
# shifts at this clock, so each budget keeps its functional share of the
# period and neighbouring blocks see the same split.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set scale [expr {$period / 1176.0}]

set west_inputs [get_ports west_*]
set_input_delay {*}$outside -max [expr {510 * $scale}] $west_inputs
# In the segment the west pins count from the strip's registers, whose
# clock shares little of the spine with the tile's: a west input may reach
# the pin up to 35 ps before the tile's mean arrival (specification, section
# Tile budgets), so the tile's hold repair pads west inputs for that
set_input_delay {*}$outside -min -35 $west_inputs

set east_outputs [get_ports east_*]
set_output_delay {*}$outside -max [expr {510 * $scale}] $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

set crossing_inputs [get_ports {south_a* south_b* south_cfg_* north_rdata* north_debug* south_rst_n scan_in*}]
set_input_delay {*}$outside -max [expr {245 * $scale}] $crossing_inputs
set_input_delay {*}$outside -min 0 $crossing_inputs

# scan_en is left free: held at 1, it would leave every clock gate with a
# constant test enable, which OpenSTA passes no rising edge through, and the
# gated registers untimed. Free, it is timed like a crossing from the segment
# into SE and the clock gates, and both SI and D paths are checked.
set scan_enable [get_ports scan_en]
set_input_delay {*}$outside -max [expr {245 * $scale}] $scan_enable
set_input_delay {*}$outside -min 0 $scan_enable

set crossing_outputs [get_ports {north_a* north_b* north_cfg_* south_rdata* south_debug* north_rst_n scan_out*}]
set_output_delay {*}$outside -max [expr {$period - 280 * $scale}] $crossing_outputs
set_output_delay {*}$outside -min 0 $crossing_outputs

set cascade_input [get_ports south_p*]
set_input_delay {*}$outside -max [expr {195 * $scale}] $cascade_input
set_input_delay {*}$outside -min 0 $cascade_input

set cascade_output [get_ports north_p*]
set_output_delay {*}$outside -max [expr {$period - 230 * $scale}] $cascade_output
set_output_delay {*}$outside -min 0 $cascade_output
