include = ["signoff/tqe_port.limits.toml", "signoff/tqe_port.feed.toml"]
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

# interface budgets derived from the top's floorplan (see Constraints, Partition budgets)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.278]
output_ns = [0.0, 0.278]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "mac_*"
input_ns = [0.0, 1.111]
output_ns = [0.0, 1.111]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.389]
output_ns = [0.0, 0.389]

[[timing.port]]
name = "sts_*"
input_ns = [0.0, 0.389]
output_ns = [0.0, 0.389]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# crossings between clk_mac and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_pointer", "u_rx_fifo.write_pointer", "u_tx_fifo.read_pointer", "u_tx_fifo.write_pointer"]
reason = "FIFO pointers are Johnson counts, one bit changing per step, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_state", "u_rx_fifo.write_state", "u_tx_fifo.read_state", "u_tx_fifo.write_state"]
reason = "flush request and acknowledge of the FIFO reset handshake, levels held until answered"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_row[*].entry", "u_tx_fifo.g_row[*].entry"]
reason = "FIFO words are read only once the synchronized write pointer shows them written, and stay unchanged until the read pointer passes them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mac_n"]
reason = "asynchronous reset inputs, each synchronized in its own domain and then used synchronously"
