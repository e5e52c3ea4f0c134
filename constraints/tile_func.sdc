# ---------------------------------------------------------------------------
# tile_func.sdc : functional mode of the tile, rated configuration
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF

# ===== Clock ================================================================

set period 1176
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ===== On-chip variation ====================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ===== Rated configuration ==================================================
# The depth attributes are held on the QN pins of their registers, so each
# value below is the inverse of the stored bit. A bypassed register joins two
# pipeline stages into one path that cannot meet this clock; bypass settings
# have their own rated clock in the bypass mode.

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

# ===== Test =================================================================

# Shift paths through SI are timed in the shift mode, never at this clock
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
set outside [at_mean_arrival clk]

# West operands and controls, east results: the segment's 470 ps beside the
# switch boxes and 40 ps for the segment's port buffer and its wire
set switch_box 510
set west_inputs [get_ports west_*]
set_input_delay {*}$outside -max $switch_box $west_inputs
# In the segment the west pins count from the strip's registers, whose
# clock shares little of the spine with the tile's: a west input may reach
# the pin up to 35 ps before the tile's mean arrival (specification, section
# Tile budgets), so the tile's hold repair pads west inputs for that
set_input_delay {*}$outside -min -35 $west_inputs

set east_outputs [get_ports east_*]
set_output_delay {*}$outside -max $switch_box $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Register-to-register crossings with the neighbouring tiles: the launching
# tile has 280 ps, the receiving one the rest less the uncertainty
set crossing_launch 280
set crossing_inputs [get_ports {south_a* south_b* south_cfg_* north_rdata* north_debug* south_rst_n scan_in*}]
set_input_delay {*}$outside -max [expr {$crossing_launch - 35}] $crossing_inputs
set_input_delay {*}$outside -min 0 $crossing_inputs

set crossing_outputs [get_ports {north_a* north_b* north_cfg_* south_rdata* south_debug* north_rst_n scan_out*}]
set_output_delay {*}$outside -max [expr {$period - $crossing_launch}] $crossing_outputs
set_output_delay {*}$outside -min 0 $crossing_outputs

# P cascade: the receiving slice's ALU takes most of the cycle
set cascade_launch 230
set cascade_input [get_ports south_p*]
set_input_delay {*}$outside -max [expr {$cascade_launch - 35}] $cascade_input
set_input_delay {*}$outside -min 0 $cascade_input

set cascade_output [get_ports north_p*]
set_output_delay {*}$outside -max [expr {$period - $cascade_launch}] $cascade_output
set_output_delay {*}$outside -min 0 $cascade_output
