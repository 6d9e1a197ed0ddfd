kind = "block"
kit = "asap7"
cells = 66000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.64

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_rx*"
modes = ["func"]
period_ns = 0.639936
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.040, 0.256]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "crd_*"
modes = ["func"]
output_ns = [0.0, 0.256]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 1.150]
output_ns = [0.0, 1.150]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 1.400]
output_ns = [0.0, 1.280]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 8.0
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "bench_sustained_gbps"
min = 199.9

# The outline fixed at RTL freeze: 658.26 x 371.52 um, from the starting utilization.
[[goal]]
figure = "die_area_um2"
max = 244557.0
