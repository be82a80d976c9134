include = "signoff/pleat_umq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/pleat_umq.v"
def = "build/flow/results/asap7/pleat_umq/base/6_final.def"
gds = "build/flow/results/asap7/pleat_umq/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/pleat_umq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pleat_umq_shift.sdc"]

# boundary of every port, and the ready signals, which take their interface's budget
[[timing.port]]
name = ["hdr_ready"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["req_ready"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]

# scan ports take half the period of their chain's clock
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_in"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 5.0]

# shift mode keeps the functional budgets
[[timing.port]]
name = ["hdr_valid", "hdr_data"]
modes = ["shift"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["hdr_ready"]
modes = ["shift"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["req_valid", "req_data", "res_ready"]
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["req_ready", "res_valid", "res_data"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["csr_req", "csr_write", "csr_addr", "csr_wdata"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["csr_ack", "csr_rdata"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "csr_rst_n"]
reason = "each reset asserts at once through a two-flop synchronizer of its own domain and releases on its clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_level"]
reason = "four-phase handshake: the request crosses as a level through a two-flop synchronizer, which the core reset leaves running"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.acknowledge"]
reason = "four-phase handshake: the acknowledge crosses from its own flop as a level through a two-flop synchronizer, and the core reset neither clears nor gates it, so it rises once for each request and falls only after the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_csr.hold_write", "u_csr.hold_address", "u_csr.hold_data"]
reason = "address and data load on the edge that raises the request level and stay still until the port side sees the acknowledge fall or a port reset ends the access, and the core side uses them only two core edges after its synchronizer takes the request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_hold"]
reason = "the read value last loads on the core edge that raises the acknowledge, is taken two csr_clk edges after the acknowledge synchronizer's first stage sees it, and changes again only after the core side has seen the request fall and a new one rise"

# hand-off views, committed by make views-commit-base from build/handoff/base
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/handoff/base/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/handoff/base/*.lib"

[[rebuilt]]
committed = "views/base/*.sdc"
built = "build/handoff/base/*.sdc"

[[rebuilt]]
committed = "views/base/*.pins"
built = "build/handoff/base/*.pins"
