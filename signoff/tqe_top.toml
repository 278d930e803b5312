include = ["signoff/tqe_top.limits.toml", "signoff/tqe_top.feed.toml"]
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

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the byte address's two low bits are ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["be_cq_data[104]", "be_cq_data[105]", "be_cq_data[106]", "be_cq_data[107]", "be_cq_data[108]", "be_cq_data[109]", "be_cq_data[110]", "be_cq_data[111]", "be_cq_data[112]"]
reason = "the interface specification (Back-end interface) has the top ignore completion bits 104 to 112; the completion buffer clears them on entry and the response builder marks the entries that it sets aside in them"

# crossings between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.request_level", "u_reg_block.core_busy", "u_reg_block.core_done"]
reason = "request and acknowledge levels of the register port's four-phase handshake, each held until answered"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.access_address", "u_reg_block.access_data", "u_reg_block.access_write", "u_reg_block.core_rdata"]
reason = "address, write data and read data are held unchanged while the request or acknowledge that qualifies them is up"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_p0_n", "rst_p1_n", "rst_p2_n", "rst_p3_n"]
to = ["u_port*.rst_core_n", "u_port*.rst_mac_n"]
reason = "reset inputs of the hardened partitions, which synchronize each one in its own domain; the partition's own sign-off checks those synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous reset inputs, each synchronized in its own domain and then used synchronously"
