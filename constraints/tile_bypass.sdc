# ---------------------------------------------------------------------------
# tile_bypass.sdc : bypass mode of the tile, depth attributes free
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF

# ===== Clock ================================================================
# Every depth attribute may bypass its register here, so a path can join all
# five pipeline stages of both slices. The period is the specification's
# bypass rating. The routed tile needs 4,068 ps at SS with every depth at 0
# (west_a through both slices to north_p, scripts/bypass_period.tcl), and the
# 132 ps above that is margin for later changes to placement and routing.
# The period script sets bypass_period to time each setting on its own.

if {![info exists bypass_period]} {
  set bypass_period 4200
}
set period $bypass_period
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ===== On-chip variation ====================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ===== Test =================================================================

# Shift paths through SI are timed in the shift mode, never at this clock
set_case_analysis 0 [get_ports scan_en]

# ===== Port loads ===========================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ===== Port budgets =========================================================
# Counted from the mean clock arrival at the registers. The delays beyond the
# pins are those of the switch boxes and the neighbouring tiles' logic, which
# a slower clock leaves as they are, so the functional figures stand in ps.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# In the segment the west pins count from the strip's registers, whose
# clock shares little of the spine with the tile's: a west input may reach
# the pin up to 35 ps before the tile's mean arrival (specification, section
# Tile budgets), so the tile's hold repair pads west inputs for that
set west_inputs [get_ports west_*]
set_input_delay {*}$outside -max 510 $west_inputs
set_input_delay {*}$outside -min -35 $west_inputs

set east_outputs [get_ports east_*]
set_output_delay {*}$outside -max 510 $east_outputs
set_output_delay {*}$outside -min 0   $east_outputs

set crossing_inputs [get_ports {south_a* south_b* south_cfg_* north_rdata* north_debug* south_rst_n scan_in*}]
set_input_delay {*}$outside -max 245 $crossing_inputs
set_input_delay {*}$outside -min 0   $crossing_inputs

set crossing_outputs [get_ports {north_a* north_b* north_cfg_* south_rdata* south_debug* north_rst_n scan_out*}]
set_output_delay {*}$outside -max 896 $crossing_outputs
set_output_delay {*}$outside -min 0   $crossing_outputs

set cascade_input [get_ports south_p*]
set_input_delay {*}$outside -max 195 $cascade_input
set_input_delay {*}$outside -min 0   $cascade_input

set cascade_output [get_ports north_p*]
set_output_delay {*}$outside -max 946 $cascade_output
set_output_delay {*}$outside -min 0   $cascade_output
