# Record gather unit after its functional ECO (rgu_eco, the top): the specification's limits, the same as the top's

kind = "block"
kit = "asap7"

# Planned size of the top's own logic: 17,000 instances; the ceiling is twice that
cells = 34000

# Core clock 1.1 GHz at SS 0.63 V 100 C, hold also at FF
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# Scan shift clock 100 MHz
[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Producer ports: the export path is next door
[[timing.port]]
name = "prd*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Launch ports: the wave launcher is across the core
[[timing.port]]
name = "lch*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Every other port in functional mode (reset, scan): no looser than the producer and launch budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan shift: tester-side budgets of 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Static drop: 3% per rail at 1.25 times full load, measured at full load,
# so 2.4% shared by the levels; the top (bumps to slice pins) takes 1.8%
[limits]
ir_drop_pct = 1.8

# The top routes to M7; M8 and M9 carry power from the bumps
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Last record beat accepted to launch descriptor valid, without contention
[[goal]]
figure = "bench_max_launch_latency_cycles"
max = 11

# The unit moves two beats each way per cycle, at the slice's planned 0.9
[[goal]]
figure = "bench_min_unit_write_beats_per_cycle"
min = 1.8

[[goal]]
figure = "bench_min_unit_read_beats_per_cycle"
min = 1.8

# Outline at RTL freeze: four by two slices of 126.522 x 139.860 um at 54%
# starting utilization, channels of at most 12 um, and the port strips
[[goal]]
figure = "die_area_um2"
max = 211420
