# Hipped-DPE depth engine: limits of the specification
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # M8 and M9 belong to the SoC grid
top_supply_layer = "M7"

[power.macro_mw]               # SRAM power assumed for the drop analysis
fakeram_256x128 = 5.0
fakeram_256x64 = 4.0
fakeram7_128x64 = 3.0

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface, functional mode
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["pt_*"]
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clock and reset ports
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: cycles per pixel in the sustained workload, ceil(12 / lanes)
[[goal]]
figure = "bench_cycles_per_pixel"
max = 4.0

# Outline fixed at RTL freeze: 1.5:1 at 56% starting utilization of the frozen RTL
[[goal]]
figure = "die_area_um2"
min = 23468.0
max = 23468.5

[[goal]]
figure = "die_width_um"
min = 187.32
max = 187.33

[[goal]]
figure = "die_height_um"
min = 125.27
max = 125.29
