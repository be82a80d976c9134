include = ["signoff/pleat_umq_eco.limits.toml", "signoff/pleat_umq.limits.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/pleat_umq.v"
def = "build/eco/pleat_umq.def"
gds = "build/eco/pleat_umq.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["eco/pleat_umq_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/pleat_umq_eco_shift.sdc"]

# boundary of every port, and the ready signals, which take their interface's budget
[[timing.port]]
name = ["hdr_ready"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["req_ready"]
modes = ["func"]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 0.625]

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

# shift mode keeps the functional budgets of the ECO
[[timing.port]]
name = ["hdr_valid", "hdr_data"]
modes = ["shift"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["hdr_ready"]
modes = ["shift"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["req_valid", "req_data"]
modes = ["shift"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = ["req_ready"]
modes = ["shift"]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["res_ready"]
modes = ["shift"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["res_valid", "res_data"]
modes = ["shift"]
output_ns = [0.0, 0.625]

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

# the ECO starts from the base revision's routed block as make builds it
[frozen]
start = "build/flow/results/asap7/pleat_umq/base/6_final.def"
keep = ["logic", "clock_tree", "outline", "pins", "pin_order"]
except = ["res_valid", "res_ready", "res_data"]
reason = "the ECO moves the match-result pins from the north half of the east edge to the east half of the north edge"

# At most 2% of the frozen layout's instances are added, resized or moved,
# and none is removed. The frozen count is the ECO's placed cells less those
# that it added.
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.02

[[goal]]
figure = "cells_removed"
max = 0

# the ECO budgets must be in the ECO constraints
[[fault]]
patch = "tests/faults/eco_base_budgets.patch"
fails = "sdc"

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

# hand-off views, committed by make views-commit-eco from build/handoff/eco
[[rebuilt]]
committed = "views/eco/*.lef"
built = "build/handoff/eco/*.lef"

[[rebuilt]]
committed = "views/eco/*.lib"
built = "build/handoff/eco/*.lib"

[[rebuilt]]
committed = "views/eco/*.sdc"
built = "build/handoff/eco/*.sdc"

[[rebuilt]]
committed = "views/eco/*.pins"
built = "build/handoff/eco/*.pins"
