kind = "block"
kit = "asap7"
cells = 38000

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "done"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 1.5

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 1.25

[[goal]]
figure = "site_cycles_times_multipliers"
value = "bench_site_cycles * bench_multipliers"
max = 39.6

[[goal]]
figure = "die_area_um2"
max = 137700
