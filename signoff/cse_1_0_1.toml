# ============================================================================
# cse_1_0_1.toml : sign-off of release 1.0.1, a change on release 1.0
# ============================================================================
include = "signoff/cse.limits.toml"
design  = "design.json"

# The layout that this configuration signs off is built at commit 3a5e0dd
# (make signoff-1-0 there). This tree builds release 1.2 instead.

# Time-outs doubled: the workload run on the final netlist for activity took
# 2,002 s of its 2,400 s with the other checks beside it at 12 jobs (make
# signoff run s9, 1.0 configuration), and ran out of time on 1.0.1.
patience = 2

# ============================================================================
# Files
# ============================================================================
# Release 1.0 after eco/cse_1_0_1.eco, which adds the select drivers of the
# root multiplexers
[files]
synth = "build/synth/cse.v"
def   = "build/flow/eco/cse_1_0_1/7_eco.def"
gds   = "build/flow/eco/cse_1_0_1/7_eco.gds"

# ============================================================================
# Frozen layout
# ============================================================================
[frozen]
start  = "build/flow/eco/release/7_eco.def"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a timing change on the released layout: four buffers are added beside the root multiplexers and only their nets are routed again"

# ============================================================================
# Targets of the change
# ============================================================================
# The change file adds four buffers on two select nets, and resizes,
# removes and moves no cell.
[[goal]]
figure = "cells_added"
max    = 4

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 6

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

# ============================================================================
# Committed hand-off views of release 1.0.1
# ============================================================================
# make signoff-1-0 builds the hand-off of release 1.0.1 into a folder of its
# own before the command runs, so each committed view must equal the one
# just built. The MANIFEST names the commit of the checkout and is left out.
[[rebuilt]]
committed = "handoff/1.0.1/cse.lef"
built     = "build/handoff_1_0_1/cse.lef"

[[rebuilt]]
committed = "handoff/1.0.1/cse_*.lib"
built     = "build/handoff_1_0_1/cse_*.lib"

# The constraints name the layout by LAYOUT_RUN and LAYOUT_COMMIT of the
# Makefile, not by the checkout, so they are rebuilt exactly.
[[rebuilt]]
committed = "handoff/1.0.1/cse_*.sdc"
built     = "build/handoff_1_0_1/cse_*.sdc"

[[rebuilt]]
committed = "handoff/1.0.1/cse_crossings.rst"
built     = "build/handoff_1_0_1/cse_crossings.rst"
