kind = "block"
kit = "asap7"
cells = 20000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk*"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "south_*"
modes = ["func"]
input_ns = [0.0, 0.412]

[[timing.port]]
name = "north_*"
modes = ["func"]
output_ns = [0.0, 0.647]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.176]
output_ns = [0.0, 1.176]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 1.5

[[goal]]
figure = "bench_macs_per_cycle"
min = 24

[[goal]]
figure = "die_area_um2"
max = 46500

[power]
mode = "func"
corner = "TT"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
