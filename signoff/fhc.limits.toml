# Dunlin FHC, flat block on ASAP7: the specification's limits
kind = "block"
kit = "asap7"

# synthesized cells: about 78,000 at 8 lanes, which corrects the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop at the targets' slow corner (SS, 0.63 V, 100 C), macro power at one access a cycle
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 3.0

# clocks: functional first, then scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# port budgets by interface
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained throughput: one PRB every 24 / LANES cycles, egress never stalled
[[goal]]
figure = "prb_rate_ratio"
value = "bench_cycles_per_prb * bench_lanes / 24"
max = 1.0

[[goal]]
figure = "bench_lanes"
min = 8
max = 24

# outline fixed at RTL freeze: 46% utilization on a 1.6 : 1 core of 272.592 x 170.370 um, die 276.700 x 174.690 um
[[goal]]
figure = "die_area_um2"
max = 48400
