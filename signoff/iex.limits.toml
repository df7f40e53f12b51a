kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { "fakeram_256x64" = 3.0, "fakeram7_64x28" = 0.8 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = "rdr_*"
modes = ["func"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "cpx_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[goal]]
figure = "bench_ipc"
min = 2.4

[[goal]]
figure = "bench_max_load_to_use_cycles"
max = 5

[[goal]]
figure = "die_area_um2"
min = 27640
max = 27920
