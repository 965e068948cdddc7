# lammergeier-MPT limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 32,000
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Scan shift runs both clocks at 25 MHz
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Core clock, 133 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

# APB clock, 50 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

# Any other clock the constraints define
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.225]

# West and east edges, next instance across a narrow channel
[[timing.port]]
name = ["snap_in_*", "err_in_*", "snap_out_*", "err_out_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# North edge, controller across the die
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every other port and mode, including all ports in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency, measured by the bench's sustained workload
[[goal]]
figure = "bench_eval_cycles"
max = 1599

[[goal]]
figure = "bench_snapshot_interval_cycles"
max = 8

[[goal]]
figure = "bench_dropped_snapshots"
max = 0

[[goal]]
figure = "bench_snapshot_passthrough_cycles"
max = 3

[[goal]]
figure = "bench_error_passthrough_cycles"
max = 3

# Outline at 52% starting utilization of the frozen RTL: 1,615 x 2,100 um core
[[goal]]
figure = "die_area_um2"
max = 3470000
