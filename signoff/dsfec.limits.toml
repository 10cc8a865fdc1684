# dsfec: the specification's limits for the downstream FEC block
kind = "block"
kit = "asap7"

# about 42,000 cells after synthesis at 32 PSync lanes, the most that the
# specification accepts; this ceiling is twice that
cells = 84000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# crossings and asynchronous inputs: one core period at most
max_delay_ns = 1.16909

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.16909
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_word"
modes = ["func"]
period_ns = 1.28600
uncertainty_ns = [0.008, 0.0386]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# receiver DSP, west edge
[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 0.58]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# framing sublayer, east edge
[[timing.port]]
name = "fs_*"
modes = ["func"]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# register ring, north edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, resets and the rest: drive and load only
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the SRAM's power at one access per cycle, for IR
[power]
macro_mw.fakeram_32x46 = 2.0

# sustained workload at line rate, from the bench's FIGURE lines
[[goal]]
figure = "bench_line_mbps"
min = 24883.2

[[goal]]
figure = "bench_latency_cycles"
max = 103

# outline fixed at RTL freeze: 1.6:1 core at 52% starting utilization,
# 140.994 x 88.020 um core in a 145.314 x 92.340 um die
[[goal]]
figure = "die_area_um2"
min = 13410.0
max = 13426.0
