# Efate-PBUF limits of the specification (targets at SS 0.63 V 100 C, hold also at FF)
kind = "block"
kit = "asap7"

# planned size of about 49,000 cells as placed; the bar is twice that, since synthesis settings alone move the count by half
cells = 98000

# reg_clk is the synchronous half-rate clock from the same source as core_clk
related_clocks = [["core_clk", "reg_clk"]]

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# macro power estimates of the specification; power and static drop at the
# slow corner, where every target holds
[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 12.0
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeregfile_128x64 = 3.0

# clocks: 937.5 MHz core, 468.75 MHz register clock, 100 MHz scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 2.1334
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# port budgets: AXI4-Lite 960 ps each way against reg_clk, egress credits 530 ps,
# write bus 420 ps in, read bus 450 ps out; scan shift 40% of its period
[[timing.port]]
name = ["s_axil_*", "reg_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.96]
output_ns = [0.0, 0.96]

[[timing.port]]
name = ["eg_credit*"]
modes = ["func"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# abutting neighbours
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# at least 0.95 cells per cycle leave over the sustained workload
[[goal]]
figure = "bench_cells_per_cycle"
min = 0.95

# a picked read reaches the output port in at most 5 cycles
[[goal]]
figure = "bench_max_read_latency_cycles"
max = 5

# the outline fixed at RTL freeze, 53% starting utilization near 1.2:1
[[goal]]
figure = "die_area_um2"
max = 64700
