include = ["signoff/cta_port.limits.toml", "signoff/cta_port.coverage.toml"]
design = "designs/cta_port.json"

[files]
synth = "build/cta_port/synth/cta_port.v"
def = "build/cta_port/final/cta_port.def"
gds = "build/cta_port/final/cta_port.gds"

# SCAN
# The RTL has the scan ports, with the chains' outputs tied low. The flops become scan flops after the
# floorplan and are stitched after global placement, so the layout is compared in functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

[[mode]]
name = "func"
sdc = ["constraints/cta_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cta_port.shift.sdc"]


# The top's bench runs the partition where it stands, so the top's SRAMs need their models here.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# PORT BUDGETS
# The partition's budgets are derived from the top's in constraints/cta_port.func.sdc: the top's
# budget plus the wire and buffer between the top's pin or register and this edge.
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.030, 0.290]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "crd_*"
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "qf_*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_rx_n"
modes = ["func"]
input_ns = [0.0, 0.290]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
