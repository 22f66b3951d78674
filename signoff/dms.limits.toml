# DMS partition: limits from the specification
kind = "block"
kit = "asap7"
# ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

# clocks in functional mode
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# both clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# pixel input interface
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# pixel output interface
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# register port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# one pixel per cycle inside a line
[[goal]]
figure = "bench_line_stall_cycles"
max = 0

# latency of at most 8 lines plus 96 cycles
[[goal]]
figure = "latency_excess_cycles"
value = "bench_latency_cycles - 8 * bench_line_period_cycles - 96"
max = 0

# outline fixed at RTL freeze: die 340.2 x 170.1 um, 2:1, 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 57860
max = 57880
