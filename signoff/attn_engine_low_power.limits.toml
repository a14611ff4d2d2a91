kind = "block"
kit = "asap7"

# planned 50,000 cells; a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the macros' assumed power at 1.06 GHz, scaled to 1.2 GHz
[power.macro_mw]
fakeram_256x64 = 2.27
fakeram_256x128 = 3.97

# clocks by mode, the 1.2 GHz grade in the compact outline of release 1.7
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets by mode, unchanged in picoseconds
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput: 8,192 / lanes cycles a row plus 9%
[[goal]]
figure = "row_cycles_x_lanes"
value = "bench_row_cycles * bench_lanes"
max = 8929.28

[[goal]]
figure = "bench_lanes"
min = 8
max = 16

# release 1.7's outline, a fifth less area than release 1.4
[[goal]]
figure = "die_width_um"
min = 187.91
max = 187.93

[[goal]]
figure = "die_height_um"
min = 119.06
max = 119.08

[[goal]]
figure = "die_area_um2"
min = 22375.3
max = 22375.9

# the workload's power at TT, a quarter below release 1.7's 71.90 mW
[[goal]]
figure = "power_mw"
max = 54.0
