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

# The phase inputs come from the top's phase registers, which are clocked late in the top's tree
# (constraints/cta_port.func.sdc, DIVIDER PHASE).
[[timing.port]]
name = "phase_*"
modes = ["func"]
input_ns = [0.030, 0.400]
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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_gray", "u_rx_fifo.write_gray"]
reason = "the receive FIFO's pointers cross between clk_rx and clk_core in Gray code through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry[*].data"]
to = ["u_rx_fifo.rd_data"]
reason = "a FIFO entry is read on clk_core only after its write pointer has passed the synchronizer, and it is not written again until the read pointer has crossed back"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_block_reset_sync.first_stage", "u_block_reset_sync.rst_sync_n", "u_core_reset_sync.first_stage", "u_core_reset_sync.rst_sync_n", "u_rx_reset_sync.first_stage", "u_rx_reset_sync.rst_sync_n"]
reason = "the partition reset asserts asynchronously and is released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_rx_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.rst_sync_n", "u_rx_reset_sync.first_stage", "u_rx_reset_sync.rst_sync_n"]
reason = "the PHY reset asserts asynchronously and is released through a synchronizer in each domain"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["qf_desc[3]", "qf_desc[11]", "qf_desc[12]", "qf_desc[13]", "qf_desc[14]", "qf_desc[15]", "qf_desc[19]", "qf_desc[27]", "qf_desc[28]", "qf_desc[29]", "qf_desc[30]", "qf_desc[31]", "qf_desc[35]", "qf_desc[43]", "qf_desc[44]", "qf_desc[45]", "qf_desc[46]", "qf_desc[47]", "qf_desc[51]", "qf_desc[59]", "qf_desc[60]", "qf_desc[61]", "qf_desc[62]", "qf_desc[63]"]
reason = "the tracker frees entries by valid, channel, abort and tag alone; eom (bit 3) and the reserved bits 15 to 11 of each fabric-word descriptor are not needed there, and synthesis drops their registers"
