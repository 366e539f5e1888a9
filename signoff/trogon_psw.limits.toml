kind = "block"
kit = "asap7"
cells = 100000

[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

# CORE AND RING CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9435
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# FUNCTIONAL PORT BUDGETS

[[timing.port]]
name = ["inv_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["corr_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.51]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# SCAN SHIFT PORT BUDGETS

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# NEIGHBOUR DRIVERS AND LOADS

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT

[[goal]]
figure = "bench_rebuild_cycles"
max = 5520

# OUTLINE
# Frozen with the RTL: core 313.20 x 78.30 um at 52% starting utilization, die 315.36 x 80.46 um.
# The coefficient store and the apply engine abut on the long edges, so the outline cannot grow.

[[goal]]
figure = "die_area_um2"
max = 25374
