kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.362]
output_ns = [0.0, 0.407]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_frame"
max = 9.0

[[goal]]
figure = "bench_latency_cycles"
max = 30

[[goal]]
figure = "bench_merge_cycles"
max = 2048

# outline fixed at RTL freeze: 187.164 x 124.740 um (1.5:1, 54% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 23346
max = 23347
