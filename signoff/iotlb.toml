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
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["shift"]
reason = "in shift mode test_mode passes both reset pins around their synchronisers to the registers' reset logic, and scan_en is free, so the pins reach the functional inputs of the registers; the tester holds them steady while it shifts"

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

# Structure
[[allow]]
what = "unread_input"
names = ["xlt_req_va[0]", "xlt_req_va[1]", "xlt_req_va[2]", "xlt_req_va[3]", "xlt_req_va[4]", "xlt_req_va[5]", "xlt_req_va[6]", "xlt_req_va[7]", "xlt_req_va[8]", "xlt_req_va[9]", "xlt_req_va[10]", "xlt_req_va[11]"]
reason = "page offset of the virtual address, which the translation ignores (IOTLB interface, section Ports)"

[[allow]]
what = "unread_input"
names = ["walk_rsp_data[6]", "walk_rsp_data[7]", "walk_rsp_data[8]", "walk_rsp_data[9]", "walk_rsp_data[10]", "walk_rsp_data[11]",
         "walk_rsp_data[48]", "walk_rsp_data[49]", "walk_rsp_data[50]", "walk_rsp_data[51]", "walk_rsp_data[52]", "walk_rsp_data[53]", "walk_rsp_data[54]", "walk_rsp_data[55]", "walk_rsp_data[56]", "walk_rsp_data[57]", "walk_rsp_data[58]", "walk_rsp_data[59]", "walk_rsp_data[60]", "walk_rsp_data[61]", "walk_rsp_data[62]", "walk_rsp_data[63]"]
reason = "descriptor bits that the specification lists as ignored (IOTLB interface, section Translation)"

[[allow]]
what = "unread_input"
names = ["cmd_data[53]", "cmd_data[54]", "cmd_data[55]"]
reason = "command packet bits that no opcode uses, which must be zero and are ignored (IOTLB interface, section Command packets)"

[[allow]]
what = "constant_output"
names = ["cpl_data[26]", "cpl_data[27]"]
reason = "the completion's error code is 1 or 2 and the SYNC code is 0, so bits 27:26 are always zero"
