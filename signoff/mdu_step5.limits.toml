kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "win_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
against = "mean"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cur_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
against = "mean"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "hint_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
against = "mean"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
against = "mean"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
against = "mean"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_mb_cycles"
max = 3457

[[goal]]
figure = "die_area_um2"
max = 2738474

[[goal]]
figure = "power_mw"
max = 35.75

[[goal]]
figure = "mb_energy_nj"
value = "power_mw * bench_mb_cycles * 7.1428 / 1000"
max = 696.6

[[goal]]
figure = "bench_mb_cycles"
max = 2755

[power]
mode = "func"
corner = "typ_1p20V_25C"
