# ============================================================================
# galatea_pre_length_check.toml : sign-off of the top after the LENGTH ECO
# ============================================================================
include = "signoff/galatea_pre.limits.toml"
design  = "designs/galatea_pre_length_check.json"

# The top's released database with the changed slice in every slice site.
# Its GDS is streamed again with the changed slice.
[files]
synth = "build/galatea_pre/synth/galatea_pre.v"
def   = "build/galatea_pre/final/galatea_pre.def"
gds   = "build/eco/galatea_pre/galatea_pre.gds"

# The spine does not change, so the whole top is held to release 1.0.
[frozen]
start  = "build/galatea_pre/final/galatea_pre.def"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "via"]
reason = "the LENGTH ECO changes only the slice, and the spine neither reads a TRANSMIT's status nor counts refused TRANSMITs apart from other faults"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name   = "pre_slice"
lef    = "build/eco/pre_slice/final/pre_slice.lef"
gds    = "build/eco/pre_slice/final/pre_slice.gds"
lib    = { slow = "build/eco/pre_slice/final/pre_slice_ss.lib", typical = "build/eco/pre_slice/final/pre_slice_tt.lib", fast = "build/eco/pre_slice/final/pre_slice_ff.lib" }
report = "build/signoff/pre_slice_length_check/report.json"

[[mode]]
name = "func"
sdc  = ["constraints/galatea_pre_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/galatea_pre_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# Drivers and loads at the block's ports (implementation specification,
# section 6.2)
[[timing.port]]
name    = "*"
driver  = "BUFx4f_ASAP7_75t_R"
load_ff = 10

# Scan ports carry no functional traffic; a token budget keeps them timed
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Crossings between ring_clk and clk in the spine's ring node
[[crossing]]
scheme = "synchroniser"
from   = ["u_spine.u_ring_node.request", "u_spine.u_ring_node.acknowledge"]
reason = "toggle request and acknowledge of the status snapshot handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_spine.u_ring_node.holding"]
to     = ["u_spine.u_ring_node.snapshot"]
reason = "snapshot held in clk until the ring side has copied it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_spine.u_ring_node.control_sent"]
to     = ["u_spine.u_ring_node.control_clk"]
reason = "CONTROL held in ring_clk and loaded into clk on the synchronized request toggle"

# Resets: each raw reset reaches only its synchronizer, whose output resets
# the domain synchronously (interface specification, section 1.2)
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_spine.u_reset_sync.u_sync.sync_stage1", "u_spine.u_reset_sync.u_sync.sync_stage2"]
modes  = ["func"]
reason = "rst_n asserts at any time and is released through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_spine.u_ring_reset_sync.u_sync.sync_stage1", "u_spine.u_ring_reset_sync.u_sync.sync_stage2"]
modes  = ["func"]
reason = "ring_rst_n asserts at any time and is released through a two-stage synchronizer on ring_clk"
