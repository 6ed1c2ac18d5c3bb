# ============================================================================
# cse_1_1.toml : sign-off of release 1.1, revision 2 in metal
# ============================================================================
include = "signoff/cse.limits.toml"
design  = "design_1_1.json"

# The layout that this configuration signs off is built at commit 3a5e0dd
# (make signoff there). This tree builds release 1.2 instead.

# Time-outs doubled, as for releases 1.0 and 1.0.1, for the workload run on
# the final netlist
patience = 2

# ============================================================================
# Files
# ============================================================================
# Release 1.0.1 after eco/cse_1_1.eco. The reference netlist is the revision 2
# RTL through the same synthesis script, so equivalence proves the rewired
# netlist against it and the design check against the revision 2 RTL.
[files]
synth = "build/synth_1_1/cse.v"
def   = "build/flow/eco/cse_1_1/7_eco.def"
gds   = "build/flow/eco/cse_1_1/7_eco.gds"

# ============================================================================
# Frozen layout
# ============================================================================
[frozen]
start  = "build/flow/eco/cse_1_0_1/7_eco.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a functional change in metal only: spare cells and the D pins of the changed registers are rewired, and every cell, fill included, stays where release 1.0.1 placed it"

# ============================================================================
# Targets of the change
# ============================================================================
# The change file only rewires spare cells, their tie nets and the D pins
# of the changed registers. Its connections touch 65 nets, which the stage
# routes again, and the detailed router also moves the wires of two nets
# of the register block beside them (net4147 and net7533), so 67 nets
# differ from release 1.0.1 (ECO run 3).
[[goal]]
figure = "cells_added"
max    = 0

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
max    = 67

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
# Committed hand-off views of release 1.1
# ============================================================================
# make signoff builds the hand-off before the command runs, so each
# committed view must equal the one just built. The MANIFEST names the
# commit of the checkout and is left out.
[[rebuilt]]
committed = "handoff/cse.lef"
built     = "build/handoff/cse.lef"

[[rebuilt]]
committed = "handoff/cse_*.lib"
built     = "build/handoff/cse_*.lib"

# The constraints name the layout by LAYOUT_RUN and LAYOUT_COMMIT of the
# Makefile, not by the checkout, so they are rebuilt exactly.
[[rebuilt]]
committed = "handoff/cse_*.sdc"
built     = "build/handoff/cse_*.sdc"

[[rebuilt]]
committed = "handoff/cse_crossings.rst"
built     = "build/handoff/cse_crossings.rst"
