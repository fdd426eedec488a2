kind = "block"
kit = "asap7"
cells = 54000

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M5"

[limits]
ir_drop_pct = 0.5

[[goal]]
figure = "die_area_um2"
max = 5800
