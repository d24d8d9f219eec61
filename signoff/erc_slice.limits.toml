# Alpena-ERC slice partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 7000                   # ceiling: twice the 3,286 cells synthesized, against the first estimate of 22,000

[limits]
ir_drop_pct = 0.5              # the slice's share of the 3% per-rail budget; the top has 2.5%

[routing]
top_layer = "M5"               # M6 and M7 above the slices carry the top's buses
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 4.0  # 4 mW for each active SRAM, an estimate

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
