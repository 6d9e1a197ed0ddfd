kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 0.64

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_rx*"
modes = ["func"]
period_ns = 0.639936
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.040]
optional = true

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.075]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[power]
corner = "SS"

# The outline fixed at RTL freeze: 67.392 x 156.6 um, from the starting utilization.
[[goal]]
figure = "die_area_um2"
max = 10553.6
