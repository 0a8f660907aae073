# Sunshine-DFA walker slice, 1 GHz speed grade: limits from the specification
# (clk_core 1.0 ns in functional mode; every other limit as for the 900 MHz slice)

kind = "block"
kit = "asap7"
cells = 48000                      # planned size, as the statement of work

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"                   # M8 and M9 carry power only

[power]
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_pkt"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# Clocks, scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_pkt"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Streams on clk_pkt
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan ports in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every other port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained throughput, 32 flows active
[[goal]]
figure = "bench_bytes_per_cycle"
min = 3.5

# Outline fixed at RTL freeze: an L whose bounding box is 335.34 x 279.45 um
# (1.2:1), giving 53% starting utilization of the L
[[goal]]
figure = "die_area_um2"
max = 93711
