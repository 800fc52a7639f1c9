# Nakhodka-DRM specification limits (long-life grade, sky130hd)

kind = "block"
kit = "sky130hd"

# about 34,000 placed cells planned; the ceiling is twice that
cells = 68000

[limits]
ir_drop_pct = 2

# signals stay on met1 to met4 by the project's own layer check, because
# the clock trunks share met5 with the power straps
[routing]
top_layer = "met5"
top_supply_layer = "met5"

[timing]
max_slew_ns = 1.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# equalizer port, west edge
[[timing.port]]
name = ["eq_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# decoder port, east edge
[[timing.port]]
name = ["dec_*"]
modes = ["func", "shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# apb, south edge
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 18.0]

# test port, south edge, in both modes
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 18.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 2.5

# two REs per cycle sustained by the workload run at eight lanes; at four
# lanes its 16QAM final subframes run at one RE per cycle (1,750 per kcycle)
[[goal]]
figure = "throughput_margin"
value = "bench_re_per_kcycle - 1990 + 60 * (8 - bench_lanes)"
min = 0

# last RE of a block's final window to its first output beat:
# 520 cycles at eight lanes, 980 at four
[[goal]]
figure = "block_latency_margin"
value = "520 + 115 * (8 - bench_lanes) - bench_max_block_latency_cycles"
min = 0

# outline at 46% starting utilization (cells, taps and macros over the
# core) from the frozen RTL's synthesis: core 3,342 x 1,670 um inside a
# 10 um margin
[[goal]]
figure = "die_area_um2"
max = 5700000

# about 2:1, long east to west
[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
