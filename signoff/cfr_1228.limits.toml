# Greenstone-CFR limits for the speed grade cfr_1228: the cell cfr closed at 1228.8 MHz, eight times
# a carrier rate of 153.6 Msps, from the specification
kind = "block"
kit = "asap7"
cells = 104000                 # twice the estimate of 52,000, the same RTL as cfr

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"               # M8 and M9 carry the SoC's power
top_supply_layer = "M9"

# The specification's 2 mW and 0.5 mW at 983.04 MHz, scaled with the clock to 1228.8 MHz
[power.macro_mw]
fakeram7_128x64 = 2.5
fakeram7_256x32 = 2.5
fakeram7_64x28 = 0.625

# Functional clocks: dsp_clk at 1228.8 MHz
[[timing.clock]]
name = ["dsp_clk"]
modes = ["func"]
period_ns = 0.81380
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.25, 0.25]

# Scan shift clocks
[[timing.clock]]
name = ["dsp_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.25, 0.25]

# Functional port budgets
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["slot_strobe"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Carrier latency, at most 80 carrier samples (640 cycles, 520.8 ns at 153.6 Msps) and the same for every beat
[[goal]]
figure = "bench_max_latency_cycles"
max = 640

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Solver, weights within 96 cycles of window close
[[goal]]
figure = "bench_max_solver_latency_cycles"
max = 96

# Pulse pool size and throughput
[[goal]]
figure = "bench_pool_size"
min = 4
max = 8

[[goal]]
figure = "bench_peak_interval_cycles"
max = 64

[[goal]]
figure = "pool_interval_product"
value = "bench_peak_interval_cycles * bench_pool_size"
max = 256

# The outline joins these limits at the grade's RTL freeze, derived from its first synthesis
# at 54% starting utilization and 1.4:1
