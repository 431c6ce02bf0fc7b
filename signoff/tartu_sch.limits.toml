# TARTU-SCH sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 164000                 # ceiling: twice the planned 82,000

[limits]
ir_drop_pct = 2.4              # 3% per rail at 1.25 times peak, held at the power of BIST and of the workload

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry the grid

# Clocks, by mode. Setup uncertainty is 3% of each period, hold 10 ps.
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.952              # 1.05 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.0286]

[[timing.clock]]
name = ["clk", "apb_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "capture", "mbist"]
period_ns = 10.0               # APB at 100 MHz
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0               # TCK at 50 MHz
uncertainty_ns = [0.010, 0.600]

# Port budgets, by interface
[[timing.port]]
name = "ing_*"                 # ingress, parser adjacent
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "port*"                 # core-cluster ports, clusters far
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "apb_*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"                     # every port: a mid-size driver, a short wire and a repeater's input
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput on the sustained workload, with replication and switches
[[goal]]
figure = "bench_enqueue_cycles"
max = 4.0

[[goal]]
figure = "bench_dequeue_cycles"
max = 4.0

[[goal]]
figure = "bench_hold_ratio"    # mean port hold time over the in-flight entry count
min = 3.5
max = 3.8

# March C- over all 24 macros in parallel
[[goal]]
figure = "bench_bist_cycles"
max = 21000

# Outline frozen with the RTL: 284.364 by 219.240 um of die, sized for 66% utilization
[[goal]]
figure = "die_area_um2"
max = 62344
