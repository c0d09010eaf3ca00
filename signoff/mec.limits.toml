kind = "block"
kit = "asap7"
# planned size: about 150,000 synthesized cells, after 142,000 at the first synthesis
cells = 200000

[limits]
# 3% at 1.25 times the workload's power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x34 = 1.2
macro_mw.fakeregfile_128x64 = 1.2

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["func", "capture", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.600]

# scan shift from the test clock controller
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.600]

# echo input from the extractor
[[timing.port]]
name = ["echo_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# output streams
[[timing.port]]
name = ["lab_*", "rec_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# registers
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# test access port
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# throughput net of the stalls that contention allows
[[goal]]
figure = "column_cycles_net"
value = "bench_column_cycles - bench_column_stall_allowance"
max = 256.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 272

# stall rule: every judged column within 256 cycles, the requirement's allowance and the bank credit,
# and each run's STALLS within its bound; a run's excess is 0 when the rule holds
[[goal]]
figure = "bench_max_stall_excess_cycles"
max = 0

[[goal]]
figure = "bench_max_mbist_cycles"
max = 20000

# outline: 3:2 at 54% utilization with the 1.08 um core margin; 1.0 routed 36,907 um2 in a die of
# 68,360 um2, and 1.1 adds the combining of returned fills, about 690 um2 of routed area at most
[[goal]]
figure = "die_area_um2"
max = 70800
