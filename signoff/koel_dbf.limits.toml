# Koel-DBF receive beam combiner: the specification's limits for the flat block koel_dbf.
kind = "block"
kit = "asap7"

# Planned size: the specification's estimate of about 52,000 cells with one beam engine.
cells = 52000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Each weight SRAM counts as 2 mW in the power and drop analysis.
[power]
macro_mw.sram_1w1r_64x64 = 2.0

# Clocks: the functional ones first, then scan shift at 100 MHz.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Port budgets by interface in the functional mode.
[[timing.port]]
name = "sa_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "bm_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Every other port and mode (scan pins, and all ports in shift) gets a quarter of its clock's period,
# and every port the same outside driver and load.
[[timing.port]]
name = "*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: four beams every four cycles, from the workload run.
[[goal]]
figure = "bench_cycles_per_beam_set"
max = 4.0

# Latency bounds, the worst over all bench runs.
[[goal]]
figure = "bench_max_datapath_latency_cycles"
max = 14

[[goal]]
figure = "bench_max_loop_latency_cycles"
max = 21

# Outline frozen with the RTL: a die of 298.08 x 79.92 um, from 46% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 23823
