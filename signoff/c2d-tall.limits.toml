# Color-to-depth registration engine, 90 MHz grade with power recovery, in the
# tall outline of the second chip: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 46600                      # ceiling: twice the planned 23,300 (three radial terms)

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 2.0

[timing]
max_delay_ns = 11.111              # crossings and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 11.111                 # 90 MHz core clock
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "hclk"
modes = ["func", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# PORTS
[[timing.port]]
name = "depth_in_*"
modes = ["func", "capture"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
against = "mean"

[[timing.port]]
name = "color_in_*"
modes = ["func", "capture"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
against = "mean"

[[timing.port]]
name = "out_*"
modes = ["func", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
against = "mean"

[[timing.port]]
name = "ahb_*"
modes = ["func", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# GOALS
[[goal]]
figure = "bench_throughput_permille"
min = 950

[[goal]]
figure = "bench_latency_cycles"
max = 28

# OUTLINE
# The second chip takes the block 2 wide by 3 tall at 45% starting
# utilization: the cells and macros of the 90 MHz grade, so the die keeps the
# area of the 3:2 block with its width and height exchanged.
[[goal]]
figure = "die_area_um2"
max = 6560000

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.48
max = 1.52

# POWER
# Workload power at 90 MHz, with the per-macro powers above included, at most
# 100 mW, as for the grade in the 3:2 outline.
[[goal]]
figure = "power_mw"
max = 100
