# dwc_engine_w256: the derivative with ten 128x64 row memories for rows of
# at most 256 pixels, with the base's clocks, modes, ports and port budgets
kind = "block"
kit = "asap7"
cells = 62000                      # ceiling: twice the estimate of about 31,000 placed cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw = { fakeram7_128x64 = 1.5 }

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

# Outline fixed at the derivative's RTL freeze from the 54% starting
# utilization: about 3,930 um2 of cells and 3,612 um2 of macros give a
# core of about 236.5 x 59.1 um in a die of about 238.7 x 61.3 um
# (14,630 um2). The bounds cover cell areas of about 3,700 to 4,150 um2.
[[goal]]
figure = "die_area_um2"
min = 14200
max = 15100

# Power on the workload at TT: release 1.4 of the base drew 37.3 mW; the
# derivative keeps it within about 7%
[[goal]]
figure = "power_mw"
max = 40.0
