# Record gather unit slice (rgu_slice): the specification's limits

kind = "block"
kit = "asap7"

# Planned size: 24,000 instances; the ceiling is twice that
cells = 48000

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

# Static drop: 3% per rail at 1.25 times full load, measured at full load,
# so 2.4% shared by the levels; the slice takes 0.6%
[limits]
ir_drop_pct = 0.6

# Slices route to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each SRAM draws 3.0 mW when accessed every cycle, as all eight are when a
# legal full load drives one slice at its full rate
[power]
macro_mw.fakeram_256x64 = 3.0

# Sustained slice rate under full write and read load
[[goal]]
figure = "bench_min_slice_write_beats_per_cycle"
min = 0.9

[[goal]]
figure = "bench_min_slice_read_beats_per_cycle"
min = 0.9

# Outline at RTL freeze: 126.522 x 139.860 um, at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 17700
