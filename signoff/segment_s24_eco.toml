# ---------------------------------------------------------------------------
# segment_s24_eco.toml : sign-off of the 24-slice segment's functional ECO
# ---------------------------------------------------------------------------
include = "signoff/segment_s24_eco.limits.toml"
design  = "designs/segment_s24_eco.json"
patience = 8
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/segment_s24_eco/1_synth.v"
odb   = "build/segment_s24_eco/6_final.odb"
gds   = "build/segment_s24_eco/6_final.gds"

[[macro]]
name   = "dsp_tile"
lef    = "build/tile_s24/views/dsp_tile.lef"
gds    = "build/tile_s24/6_final.gds"
report = "build/signoff_tile_s24/report.json"
lib    = { slow = "build/tile_s24/views/dsp_tile_SS.lib", typical = "build/tile_s24/views/dsp_tile_TT.lib", fast = "build/tile_s24/views/dsp_tile_FF.lib" }

# ----- Port budgets the specification leaves to the project -----------------

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.588]

[[timing.port]]
name      = "scan_cfg_*"
modes     = ["func"]
input_ns  = [0.0, 1.176]
output_ns = [0.0, 1.176]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.997]
output_ns = [0.0, 3.997]

# ----- Structure ------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "the slave answers OKAY (00) or SLVERR (10) alone, so bit 0 of each response is always 0 (Interface Specification, section 5.2 Responses, strobes and reserved bits)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is to a whole word under its strobes, so address bits [1:0] are ignored (Interface Specification, section 4 Address map)"

# ----- Modes ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/segment_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/segment_shift.sdc"]

[[inserted]]
ports  = ["scan_in*", "scan_out*", "scan_cfg_in", "scan_cfg_out"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis. Tile 0's scan_in pins, tied low in the RTL, take the ends of the strip's chains, and a tile reads them only while scan_en is 1 (its own equivalence check holds scan_en at 0 with scan_in free)"

[inserted.hold]
scan_en                       = 0
"g_tile[0].u_tile/scan_in[0]" = 0
"g_tile[0].u_tile/scan_in[1]" = 0
"g_tile[0].u_tile/scan_in[2]" = 0
"g_tile[0].u_tile/scan_in[3]" = 0
"g_tile[0].u_tile/scan_in[4]" = 0
"g_tile[0].u_tile/scan_in[5]" = 0
"g_tile[0].u_tile/scan_in[6]" = 0
"g_tile[0].u_tile/scan_in[7]" = 0

# ----- Functional ECO -------------------------------------------------------

# The ECO (flow/eco/) patches the released final database. Placement, ports,
# pins and outline stay as released; the new cells go into filler sites, and
# only the changed nets are routed, below M7, so the spine, the feed and the
# straps keep their wires.
[frozen]
start  = "build/segment_s24/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  "hold5264",
  "hold5265",
  "hold5286",
  "hold5287",
  "hold5748",
  "hold5749",
  "hold5750",
  "hold5751",
  "hold5752",
  "hold5753",
  "hold5754",
  "u_strip.u_axi_slave.cell609",
  "u_strip.u_axi_slave.cell610",
  "u_strip.u_axi_slave.cell611",
  "u_strip.u_axi_slave.cell612",
  "u_strip.u_axi_slave.cell613",
  "u_strip.u_boundary_a.cell199",
  "u_strip.areg_data_q_reg",
  "u_strip.areg_high_q_reg",
  "u_strip.areg_write_q_reg",
  "u_strip.rst_delay_q_reg",
  "u_strip.rst_q_reg",
]
reason = "a functional ECO of the released segment (Segment Specification, section 16), routed below M7. The removed cells are the gates of the released cones of the two READY registers and the A bank's clock-gate enable, with their hold delay cells, which the copied cones replace; the five added flops are the new reset stages and the AREG copy, whose clock pins join the strip's clk tree"

# The ECO's own targets, from the netlist difference (Segment Specification,
# section 16.4). The rerouted nets are the 99 changed nets that the ECO
# routes and the 17 output nets of the removed cells.
[[goal]]
figure = "cells_added"
max    = 63

[[goal]]
figure = "cells_removed"
max    = 17

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 116
