# ============================================================================
# galatea_pre.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/galatea_pre.limits.toml"
design  = "design.json"

[files]
synth = "build/galatea_pre/synth/galatea_pre.v"
def   = "build/galatea_pre/final/galatea_pre.def"
gds   = "build/galatea_pre/final/galatea_pre.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "pre_slice"
lef  = "build/pre_slice/final/pre_slice.lef"
gds  = "build/pre_slice/final/pre_slice.gds"
lib  = { slow = "build/pre_slice/final/pre_slice_ss.lib", typical = "build/pre_slice/final/pre_slice_tt.lib", fast = "build/pre_slice/final/pre_slice_ff.lib" }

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

# Power at the workload (implementation specification, section 9.4): the
# top's goal of release 1.2, eight slices and the spine, against 267.3 mW in
# release 1.1
[[goal]]
figure = "power_mw"
max    = 190
