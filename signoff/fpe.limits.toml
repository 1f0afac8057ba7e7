kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_128x64 = 0.9
macro_mw.fakeram7_256x32 = 0.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_cycles_per_cell"
max = 17850

[[goal]]
figure = "die_area_um2"
max = 53460
