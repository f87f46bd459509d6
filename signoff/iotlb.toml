# IOTLB block sign-off configuration
include = "signoff/iotlb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/iotlb/1_synth.v"
odb = "build/iotlb/6_final.odb"
gds = "build/iotlb/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/iotlb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iotlb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis; functional mode holds scan_en and test_mode low"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.u_pin_sync.stage1_q"]
modes = ["func"]
reason = "asynchronous core reset pin into its two-flop synchroniser; test mode passes the pin straight through"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_rst_fab.u_pin_sync.stage1_q"]
modes = ["func"]
reason = "asynchronous fabric reset pin into its two-flop synchroniser; test mode passes the pin straight through"

[[crossing]]
scheme = "synchroniser"
from = ["u_walk_port.core_clear_req_q", "u_walk_port.core_clear_ack_q",
        "u_walk_port.fab_clear_req_q", "u_walk_port.fab_clear_ack_q"]
reason = "reset handshake levels, each held until the other side's answer comes back through its own synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_walk_port.u_request_fifo.u_wr_gray_sync.d", "u_walk_port.u_request_fifo.rd_gray_q",
        "u_walk_port.u_request_fifo.rd_bin_q[2]",
        "u_walk_port.u_response_fifo.u_wr_gray_sync.d", "u_walk_port.u_response_fifo.rd_gray_q",
        "u_walk_port.u_response_fifo.rd_bin_q[4]"]
gated_by = ["u_walk_port.core_clear_req_q", "u_walk_port.core_clear_ack_q",
            "u_walk_port.fab_clear_req_q", "u_walk_port.fab_clear_ack_q",
            "u_walk_port.core_sees_fab_req", "u_walk_port.core_sees_fab_ack",
            "u_walk_port.fab_sees_core_req", "u_walk_port.fab_sees_core_ack"]
reason = "Gray-coded FIFO pointers (synthesis merges each top bit with the binary count's); the synchronisers are held cleared while either side is in its reset handshake"

[[crossing]]
scheme = "qualified"
from = ["u_walk_port.u_request_fifo.memory", "u_walk_port.u_response_fifo.memory"]
reason = "FIFO words are read only once the synchronised write pointer has passed them"
