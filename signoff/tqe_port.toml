include = "signoff/tqe_port.limits.toml"
design = "designs/tqe_port.json"

[files]
synth = "build/tqe_port/synth/netlist.v"
def = "build/tqe_port/final.def"
gds = "build/tqe_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tqe_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tqe_port.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"
