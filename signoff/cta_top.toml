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

[[macro]]
name = "cta_port"
lef = "build/cta_port/abstract/cta_port.lef"
gds = "build/cta_port/final/cta_port.gds"
lib = { slow = "build/cta_port/abstract/cta_port_SS.lib", typical = "build/cta_port/abstract/cta_port_TT.lib", fast = "build/cta_port/abstract/cta_port_FF.lib" }
