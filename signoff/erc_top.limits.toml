# Alpena-ERC top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 50000                  # planned size of the top's own logic, slices excluded: 37,985 synthesized at CACHE_DEPTH 16, more with a deeper cache

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% per-rail budget; each slice has 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0   # 4 mW for each active SRAM, an estimate

# clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909              # the 1.1 GHz speed grade; the specification's 1.0 GHz is met with it
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, functional mode: the specification's share of the cycle (west 40%, copy 55%,
# transmit-done 50%) at 0.909 ns, rounded up, so the block's own share is smaller than at 1.0 GHz
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "free*"
modes = ["func"]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "copy*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "txd*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads, every mode
[[timing.port]]
name = "desc_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "free*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "copy*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 15

[[timing.port]]
name = "txd*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 15

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained rate, from the workload run
[[goal]]
figure = "bench_desc_per_kcycle"
min = 1000

[[goal]]
figure = "bench_copies_per_kcycle"
min = 4000

[[goal]]
figure = "bench_decrements_per_kcycle"
min = 4000

# latency bounds, from the latency runs
[[goal]]
figure = "bench_max_desc_to_copy_cycles"
max = 11

[[goal]]
figure = "bench_max_txd_to_free_cycles"
max = 10

# outline: four slices at 54% utilization in a row with 12 um channels over the bank strip, 2.5:1
[[goal]]
figure = "die_area_um2"
max = 70000
