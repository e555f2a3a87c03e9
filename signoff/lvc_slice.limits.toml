# Crenelo-LVC slice partition: limits from the specification
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 26,000 cells of one slice
cells = 52000

[limits]
# The 2% static drop per rail is shared: 0.8% inside the slice, 1.2% in the top
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# Each SRAM macro is counted at 3 mW for power and static IR drop
macro_mw.ram_128x64_1r1w = 3.0

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
