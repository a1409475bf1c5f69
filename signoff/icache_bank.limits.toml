# Shader instruction cache bank, the partition placed four times: the specification's limits.
kind = "block"
kit = "asap7"
cells = 46000                  # twice the 23,000 planned cells

[limits]
ir_drop_pct = 1.0              # the partition's share of 2.5% per rail; the top has 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram_32x46 = 1.2

# Clocks: functional, then scan shift at 100 MHz. The port budgets follow the top's plan.
[[timing.clock]]
name = "gpu_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "gpu_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: the partition at 52% utilization, 129.28 x 95.04 um.
[[goal]]
figure = "die_area_um2"
max = 12287
