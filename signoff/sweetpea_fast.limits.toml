# Sweetpea-SCE fast grade: the specification's limits for the flat block at 1.17 GHz.
# They are the base grade's limits with the core clock at 855 ps in func and mbist.
kind = "block"
kit = "asap7"

# planned size, twice the 50,000-cell estimate, since synthesis settings alone move the count by half
cells = 100000

# Static drop is at most 3% per rail at 1.25 times the peak workload's power. Drop scales with
# current, so the limit at the workload's own power is 3 / 1.25 = 2.4%.
[limits]
ir_drop_pct = 2.4

# Power at the slow corner, where the targets hold. Each SRAM counts 2.0 mW, which sign-off adds
# to the power that the macro's own library gives it, so the drop is taken at a higher power.
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.0

# signals on M1 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.855
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "mbist"]
uncertainty_ns = [0.008, 0.028]

# tile stream, north edge; the port budgets are the SoC's wiring and neighbours, the same at either grade
[[timing.port]]
name = ["tile_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# result stream, south edge; the writeback port sits farther away
[[timing.port]]
name = ["result_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# configuration ring, west edge, on ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# test ports, and the streams during scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput, from the bench's steady-state figures
[[goal]]
figure = "bench_sad_cycles_per_candidate"
max = 2.0

[[goal]]
figure = "bench_kernel_cycles_per_output"
max = 1.0

[[goal]]
figure = "bench_row_cycles_per_step"
max = 1.0

# Fixed latencies, derived by the bench from cycle counts at the ports: a steer result from
# window register to result register within 7 cycles, the best-candidate update in one.
[[goal]]
figure = "bench_steer_latency_cycles"
max = 7.0

[[goal]]
figure = "bench_best_update_cycles"
max = 1.0

# outline fixed at RTL freeze: 200.502 x 150.390 um, 4:3 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 30150.0
max = 30157.0
