# ---------------------------------------------------------------------------
# tile_s24.toml : sign-off configuration of the two-slice tile outlined for twelve tiles
# ---------------------------------------------------------------------------
include = "signoff/tile_s24.limits.toml"
design  = "designs/tile_s24.json"
patience = 4

[files]
synth = "build/tile_s24/1_synth.v"
odb   = "build/tile_s24/6_final.odb"
gds   = "build/tile_s24/6_final.gds"

# ----- Tile port budgets ----------------------------------------------------
# Shares of the clock period, so that the same entries hold in func and in
# shift, whose budgets scale with the 10 ns period. The tile split is derived
# in the specification, section Tile budgets.
#
# The bypass mode keeps the functional budgets in ps, since the switch boxes
# and neighbouring tiles do not slow down with its clock. Each of its entries
# is the functional share times 1,176 ps and stands ahead of the shares,
# because the first entry that matches a port binds it.

[[timing.port]]
name      = "west_*"
modes     = ["bypass"]
input_ns  = [0, 0.470]

[[timing.port]]
name      = "east_*"
modes     = ["bypass"]
output_ns = [0, 0.470]

[[timing.port]]
name      = ["south_a*", "south_b*", "south_cfg_*", "north_rdata*", "north_debug*", "south_rst_n", "scan_in*"]
modes     = ["bypass"]
input_ns  = [0, 0.245]

[[timing.port]]
name      = ["north_a*", "north_b*", "north_cfg_*", "south_rdata*", "south_debug*", "north_rst_n", "scan_out*"]
modes     = ["bypass"]
output_ns = [0, 0.896]

[[timing.port]]
name      = "north_p*"
modes     = ["bypass"]
output_ns = [0, 0.946]

[[timing.port]]
name      = "*"
modes     = ["bypass"]
input_ns  = [0, 0.195]
output_ns = [0, 0.470]

[[timing.port]]
name       = "*"
input_pct  = [0, 16.58]
output_pct = [0, 39.96]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4

[[timing.port]]
name      = "west_*"
input_pct = [0, 39.96]

[[timing.port]]
name       = "east_*"
output_pct = [0, 39.96]

[[timing.port]]
name      = ["south_a*", "south_b*", "south_cfg_*", "north_rdata*", "north_debug*", "south_rst_n", "scan_in*"]
input_pct = [0, 20.83]

[[timing.port]]
name       = ["north_a*", "north_b*", "north_cfg_*", "south_rdata*", "south_debug*", "north_rst_n", "scan_out*"]
output_pct = [0, 76.19]

[[timing.port]]
name       = "north_p*"
output_pct = [0, 80.44]

# ----- Modes ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile_shift.sdc"]

[[mode]]
name = "bypass"
sdc  = ["constraints/tile_bypass.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
