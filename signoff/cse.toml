# ============================================================================
# cse.toml : sign-off of release 1.0 and of revision 1's function
# ============================================================================
include = "signoff/cse.limits.toml"
design  = "design.json"

# CI runs the function checks of revision 1 with this file. The layout of
# release 1.0 that it names is built at commit 3a5e0dd (make signoff-1-0
# there). This tree builds release 1.2 instead.

# Time-outs doubled: the workload run on the final netlist for activity took
# 2,002 s of its 2,400 s with the other checks beside it at 12 jobs (make
# signoff run s9, 1.0 configuration), and ran out of time on 1.0.1.
patience = 2

# ============================================================================
# Files
# ============================================================================
# Release 1.0: the final database after the release change
[files]
synth = "build/synth/cse.v"
def   = "build/flow/eco/release/7_eco.def"
gds   = "build/flow/eco/release/7_eco.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/cse_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cse_shift.sdc"]

# ============================================================================
# Port budgets in shift mode
# ============================================================================
# The specification budgets the scan ports alone in shift mode. The tester
# drives and strobes the data pins on clk_scan as well, so they are held to
# the scan ports' 2.0 ns there.
[[timing.port]]
name      = "sample_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "report_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "llr_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ============================================================================
# SRAM macros
# ============================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# ============================================================================
# Crossings
# ============================================================================
# Reset ports, shift mode
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "test mode takes both resets from their ports past the synchronizers, and the tester holds them inactive while the chains shift"

# Reset ports, functional mode
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each taken by a two-stage synchronizer on the clock of its domains"

# Ring handshake and status flags into and out of the ring node
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.access_request", "u_regs.access_acknowledge",
          "u_regs.replica_locked", "u_clkgen.engine_ready"]
reason = "request into u_regs.u_request_sync, and acknowledge, replica lock and engine ready into the ring node's synchronizers"

# Ring access held for the handshake
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_write", "u_ring_node.access_nop",
          "u_ring_node.access_address", "u_ring_node.access_write_data",
          "u_regs.access_read_data"]
reason = "holding registers that stay stable from before the request or acknowledge rises until it falls, and are taken under the synchronized request or acknowledge"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after global placement"
