include = ["signoff/cta_top.limits.toml", "signoff/cta_top.coverage.toml"]
design = "designs/cta_top.json"
# The timing audit of the top (about 190,000 nets, the partitions through their views) takes about an
# hour a mode at SS: the func audit ran past the 60-minute time-out in t09 and again in t11's first
# whole run, where the shift audit ended just inside it. Each tool's time-out is doubled.
patience = 2

[files]
synth = "build/cta_top/synth/cta_top.v"
def = "build/cta_top/final/cta_top.def"
gds = "build/cta_top/final/cta_top.gds"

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
sdc = ["constraints/cta_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cta_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The clock generator's dividers and the core reset synchronizer that releases them run on an early
# tap of the clk_core tree, so that the divided clocks, which leave through the dividers and cross trees
# of their own, reach their registers with clk_core. rst_n reaches only that synchronizer, and its
# budget counts from the clk_core pin (constraints/cta_top.func.sdc).
[[timing.offset]]
name = ["u_clock_gen.u_core_reset_sync.*", "u_clock_gen.half_divider*", "u_clock_gen.quarter_divider*"]
reason = "the dividers and the core reset synchronizer that releases them run on early taps of clk_core, so that the divided clocks reach their registers with clk_core"

[[macro]]
name = "cta_port"
lef = "build/cta_port/abstract/cta_port.lef"
gds = "build/cta_port/final/cta_port.gds"
lib = { slow = "build/cta_port/abstract/cta_port_SS.lib", typical = "build/cta_port/abstract/cta_port_TT.lib", fast = "build/cta_port/abstract/cta_port_FF.lib" }

# CROSSINGS
# The partitions take unrelated clocks, so their own crossings are judged in signoff/cta_port.toml;
# here only the resets that enter the top's synchronizers or the partitions' reset pins are listed.
# A partition pin is no flip-flop, so the two resets into partitions stand as "other", on their reason:
# the partition's own run judges the synchronizers behind those pins as resets.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_gen.u_core_reset_sync.first_stage", "u_clock_gen.u_core_reset_sync.rst_sync_n"]
reason = "the block reset asserts asynchronously and is released through the core reset synchronizer of cta_clock_gen"

[[crossing]]
scheme = "other"
from = ["rst_rx*_n"]
to = ["u_port*.rst_rx_n"]
reason = "each PHY reset goes straight to its partition's rst_rx_n pin, which asserts asynchronously and is released through the partition's reset synchronizers in both of its domains"

[[crossing]]
scheme = "other"
from = ["u_clock_gen.port_reset_delay[3]"]
to = ["u_port*.rst_n"]
reason = "the port reset, released on clk_core after the divided domains, enters each partition's rst_n pin, which the partition releases through a synchronizer in each of its domains"

# The partitions' scan inputs are used only in shift. The functional mode holds scan_en at 0, where each
# partition's first chain flop takes its D input, so the functional constraints leave scan_in without a
# setup check (constraints/cta_top.func.sdc, with its proof) and the shift mode times it against clk_core.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan_in reaches each partition's scan input, which only the shift mode uses and times against clk_core; the functional mode holds scan_en at 0, so its constraints give scan_in no setup check"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[0]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "address bits 1:0 are the byte offset and every write is a whole word, so s_axi_wstrb is ignored (doc/interface.rst, AXI4-Lite); the registers' fields use s_axi_wdata bits 15:0 alone"
