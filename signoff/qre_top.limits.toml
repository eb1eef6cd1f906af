kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 2.5% allowed per rail

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0                # 200 MHz, asynchronous to core_clk
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "host_*"                # west edge, host coherent fabric
modes = ["func"]
input_ns = [0.05, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dev_*"                 # east edge, device link
modes = ["func"]
input_ns = [0.05, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "csr_*"                 # register port on reg_clk
modes = ["func"]
input_ns = [0.05, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.05, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_requests_per_kcycle"   # one host request per cycle, sustained
min = 1000

[[goal]]
figure = "bench_west_east_cycles"      # west port to east port without contention
max = 10

[[goal]]
figure = "bench_sweep_cycles"          # sweep of all four slices at half host load
max = 512

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: die 298.512 x 447.36 um, 1:1.5, slices in the centre column
max = 133600
