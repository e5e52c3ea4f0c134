kind = "block"
kit = "asap7"
cells = 40000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["bypass"]
period_ns = 4.2
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"

[limits]
ir_drop_pct = 1.5

[power]
mode = "func"
corner = "TT"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
