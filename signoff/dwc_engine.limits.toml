# dwc_engine: limits from the block owner's requirements
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the estimate of about 50,000 placed cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 1.5 }

[timing]
max_delay_ns = 0.943               # crossings and asynchronous inputs, one core period

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Stream ports, both directions of each interface
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Register ring
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every other port in scan shift (stream, scan and reset ports)
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every other port in functional mode (scan and reset ports)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "stride1_input_rate_ratio"
value = "bench_stride1_in_rate * 8 / bench_lanes"
min = 0.999

[[goal]]
figure = "stride1_output_rate_ratio"
value = "bench_stride1_out_rate * 8 / bench_lanes"
min = 0.999

[[goal]]
figure = "latency_over_lane_bound"
value = "bench_max_latency_cycles - 8 / bench_lanes"
max = 12

# Outline fixed at RTL freeze from the 54% starting utilization: core
# 285.12 x 71.28 um inside a die of 287.28 x 73.44 um (4:1), 21,098 um2.
[[goal]]
figure = "die_area_um2"
min = 20900
max = 21100

# Power on the workload at TT, the power recovery target: about 30% below
# the 62.7 mW of the layout without macro clock gating
[[goal]]
figure = "power_mw"
max = 44.0
