# Slice top: the specification's limits
kind = "block"
kit = "asap7"
cells = 78000                    # twice the corrected 39,000 of the top's own logic (planned 13,000)

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% rail limit

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# Port budgets, functional mode
[[timing.port]]
name = ["ev*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["time_*"]
modes = ["func"]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["xs_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
load_ff = 10.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every other port, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency
[[goal]]
figure = "bench_events_per_cycle"
min = 4.0

[[goal]]
figure = "bench_wheel_rate"
min = 0.99

[[goal]]
figure = "bench_first_fanout_cycles"
max = 15

[[goal]]
figure = "bench_time_advance_cycles"
max = 8

# Outline: two tile columns and the centre column at the partitions'
# utilization, two channels of at most 12 um, and port-buffer strips at the
# west and east edges (381.312 x 190.08 um with 2.3 um strips)
[[goal]]
figure = "die_area_um2"
max = 74000
