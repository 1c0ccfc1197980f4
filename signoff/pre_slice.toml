# ============================================================================
# pre_slice.toml : sign-off configuration of the hardened slice
# ============================================================================
include = "signoff/pre_slice.limits.toml"
design  = "designs/pre_slice.json"

[files]
synth = "build/pre_slice/synth/pre_slice.v"
def   = "build/pre_slice/final/pre_slice.def"
gds   = "build/pre_slice/final/pre_slice.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/pre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pre_slice_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# Port budgets of the slice toward its row bank (implementation
# specification, section 6.1). The first entry that matches a port binds, so
# the ring_clk ports come ahead of the rest.
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4f_ASAP7_75t_R"
load_ff   = 24

[[timing.port]]
name      = "slice_id*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
driver    = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name      = "scan_in[4]"
modes     = ["func"]
input_ns  = [0.0, 2.5]
driver    = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out[4]"
modes     = ["func"]
output_ns = [0.0, 2.5]
load_ff   = 24

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver    = "BUFx4f_ASAP7_75t_R"
load_ff   = 24

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4f_ASAP7_75t_R"
load_ff   = 24

# Crossings between ring_clk and clk, all inside the ring node
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "toggle request and acknowledge of the status snapshot handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.holding"]
to     = ["u_ring_node.snapshot"]
reason = "snapshot held in clk until the ring side has copied it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.control_sent"]
to     = ["u_ring_node.control_clk"]
reason = "CONTROL held in ring_clk and loaded into clk on the synchronized request toggle"

# A slice-level bench from the interface specification, for what the top's
# bench does not reach: forwarding from a store's second lane, a full
# response queue behind rsp_ready, and a full op queue
# The slice keeps release 1.0's outline, pins and pin order, so that the
# top's floorplan and every slice port stay as they were
[frozen]
start = "tests/cases/slice_outline_release_1_0.def"
keep  = ["pins", "pin_order", "outline"]

[[extra_bench]]
top       = "pre_slice_extra_tb"
files     = ["tests/bench/pre_slice_extra_tb.sv"]
plusargs  = ["+test=forward", "+test=response", "+test=queue"]
timescale = "1ns/1ps"

# Power at the workload (implementation specification, section 9.4): the
# slice's goal of release 1.2, against 30.41 mW in release 1.1
[[goal]]
figure = "power_mw"
max    = 21.0
