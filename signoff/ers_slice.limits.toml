kind = "block"
kit = "asap7"
cells = 184000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.150, 0.350]
both_edges = true
against = "pin"

[[timing.port]]
name = "rx_frame*"
modes = ["func"]
input_ns = [0.150, 0.350]
both_edges = true
against = "pin"

[[timing.port]]
name = "cr_*"
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "timebase*"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[goal]]
figure = "bench_playout_cycles_per_cell"
max = 2.0

[[goal]]
figure = "bench_link_cycles_per_cell"
max = 10.0
