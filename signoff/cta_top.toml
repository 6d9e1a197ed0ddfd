include = ["signoff/cta_top.limits.toml", "signoff/cta_top.coverage.toml"]
design = "designs/cta_top.json"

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
name = ["u_clock_gen.u_core_reset_sync.*"]
reason = "the core reset synchronizer runs on the early clk_core tap of the dividers, which it releases"

[[macro]]
name = "cta_port"
lef = "build/cta_port/abstract/cta_port.lef"
gds = "build/cta_port/final/cta_port.gds"
lib = { slow = "build/cta_port/abstract/cta_port_SS.lib", typical = "build/cta_port/abstract/cta_port_TT.lib", fast = "build/cta_port/abstract/cta_port_FF.lib" }
