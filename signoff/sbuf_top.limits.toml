kind = "block"
kit = "asap7"
cells = 36000                  # twice the estimate of 18,000 of the top's own

[timing]
max_delay_ns = 0.888

# core clock, 1.125 GHz in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

# register ring clock, 200 MHz, asynchronous
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# cell bus ports: ingress data in, ingress credit out
[[timing.port]]
name = "ingress*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# cell bus ports: egress data out, egress credit in
[[timing.port]]
name = "egress*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# register ring ports, timed against ring_clk
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0              # the top's part of 3% per rail, with 1% in each slice

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# one cell per port every four cycles, from the sustained workload
[[goal]]
figure = "bench_cycles_per_cell"
max = 4.0
