kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000

[limits]
ir_drop_pct = 1.0              # the slice's share of the 2.5% allowed per rail

[routing]
top_layer = "M5"               # partitions route signals on M1 to M5

[power]
macro_mw.fakeram_256x64 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: die 157.68 x 99.36 um, core 1.6:1 sized for 54% utilization
max = 15700
