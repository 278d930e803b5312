include = "signoff/tqe_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tqe_top/synth/netlist.v"
def = "build/tqe_top/final.def"
gds = "build/tqe_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tqe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tqe_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "tqe_port"
lef = "build/tqe_port/views/tqe_port.lef"
gds = "build/tqe_port/final.gds"
lib = { slow = "build/tqe_port/views/tqe_port_ss.lib", typical = "build/tqe_port/views/tqe_port_tt.lib", fast = "build/tqe_port/views/tqe_port_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
