# Shader instruction cache, top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 36000                  # twice the top's own 18,000 planned cells; partitions are hardened blocks

[limits]
ir_drop_pct = 1.5              # the top's share of 2.5% per rail; each partition has 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_128x64 = 2.5
fakeram_32x46 = 1.2

# Clocks: functional, then scan shift at 100 MHz.
[[timing.clock]]
name = "gpu_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "gpu_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets in functional mode, from the mean clock arrival at the registers.
[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan ports in functional mode, and every port in scan shift: 40% of the period at each side.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clock and reset inputs.
[[timing.port]]
name = ["gpu_clk", "fab_clk", "gpu_rst_n", "fab_rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[goal]]
figure = "bench_fetch_blocks_per_cycle"
min = 3.2

[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

# Outline at RTL freeze: the strip around the row of partitions, 758.528 x 182.72 um.
[[goal]]
figure = "die_area_um2"
max = 138599
