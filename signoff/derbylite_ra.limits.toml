kind = "block"
kit = "asap7"

# ceiling: twice the planned 49,000 placed cells
cells = 98000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# 4 mW in each sram for the drop analysis
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_256x32 = 4.0
macro_mw.fakeram7_256x34 = 4.0

# core clock, 850 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# axi4-lite clock, core clock divided by two
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# fail stream, west
[[timing.port]]
name = "fail_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# must-repair flags, west
[[timing.port]]
name = "mrf_*"
modes = ["func"]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# solutions, east
[[timing.port]]
name = "sol_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# axi4-lite, north
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.18]
output_ns = [0.0, 1.18]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clocks, resets and scan
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained input rate, one fail word every two cycles
[[goal]]
figure = "bench_fail_words_per_kcycle"
min = 500

# one spare assignment a cycle while a solver matches singles
[[goal]]
figure = "bench_assignments_per_kcycle"
min = 1000

# fail word to must-repair flag
[[goal]]
figure = "bench_mrf_latency_cycles"
max = 5

# outline fixed at rtl freeze: die 74.79 x 356.40 um from 51% utilization
[[goal]]
figure = "die_area_um2"
min = 26650
max = 26660
