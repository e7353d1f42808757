kind = "block"
kit = "asap7"
# Planned synthesized cells: twice the 140,000 that synthesis of the full
# function gives at 8-byte compares, which replaced the first estimate of
# 48,000 placed instances.
cells = 280000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_128x64 = 3.0
fakeram7_2048x39 = 6.0

# CLOCKS BY MODE

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORT BUDGETS IN FUNCTIONAL MODE

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["bus_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# DRIVERS AND LOADS

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT

[[goal]]
figure = "bench_compare_bytes"
min = 8
max = 16

[[goal]]
figure = "bench_engine_bytes_per_cycle"
min = 0.4

[[goal]]
figure = "throughput_margin"
value = "bench_engine_bytes_per_cycle - (0.4 + 0.1 * (bench_compare_bytes - 8) / 8)"
min = 0.0

# OUTLINE
# Fixed at RTL freeze: core 281.286 x 309.42 um at 50% of the frozen
# netlist's cell and macro area, height over width 1.1, and a 1.08 um
# margin on every side.

[[goal]]
figure = "die_area_um2"
min = 88000
max = 88600

[[goal]]
figure = "outline_aspect"
value = "die_height_um / die_width_um"
min = 1.095
max = 1.105
