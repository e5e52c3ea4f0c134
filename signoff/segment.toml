# ---------------------------------------------------------------------------
# segment.toml : sign-off configuration of the DSP column segment
# ---------------------------------------------------------------------------
include = "signoff/segment.limits.toml"
design  = "designs/segment.json"
patience = 8
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/segment/1_synth.v"
odb   = "build/segment/6_final.odb"
gds   = "build/segment/6_final.gds"

[[macro]]
name   = "dsp_tile"
lef    = "build/tile/views/dsp_tile.lef"
gds    = "build/tile/6_final.gds"
report = "build/signoff_tile/report.json"
lib    = { slow = "build/tile/views/dsp_tile_SS.lib", typical = "build/tile/views/dsp_tile_TT.lib", fast = "build/tile/views/dsp_tile_FF.lib" }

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

# ----- Modes ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/segment_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/segment_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "scan_cfg_in", "scan_cfg_out"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
