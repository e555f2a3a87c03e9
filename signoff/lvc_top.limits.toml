# Crenelo-LVC top level: limits from the specification
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 16,000 cells of the top's own logic
cells = 32000

[limits]
# The 2% static drop per rail is shared: 0.8% inside the slice, 1.2% in the top
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Probe input from the adjacent deserializer
[[timing.port]]
name = ["probe_valid", "probe_data*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.4]

# Violation and stop outputs to the control block across the die
[[timing.port]]
name = ["viol_*", "stop_req"]
modes = ["func", "bist"]
output_ns = [0.0, 0.5]

# Register port, both ways
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func", "bist"]
output_ns = [0.0, 1.8]

# Drive and load of every port, clocks included, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput of the workload run: accepted allocations and retirements per beat
[[goal]]
figure = "bench_alloc_per_cycle"
min = 32

[[goal]]
figure = "bench_retire_per_cycle"
min = 32

# Latency from a probe beat at the pins to the stop request, longest over all runs
[[goal]]
figure = "bench_max_stop_latency_cycles"
max = 10
