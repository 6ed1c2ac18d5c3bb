# ============================================================================
# cse_1_5.toml : sign-off of release 1.5
# ============================================================================
include = "signoff/cse.limits.toml"
design  = "design_1_1.json"

# Time-outs tripled for the gate simulation of the final netlist. With
# doubled ones, run scheduling with the parts of release 1.3 (2,490 us
# simulated) found no verdict in 20 minutes there, so those parts stand in
# run admission_order now, and each run keeps about 1,250 us.
patience = 3

# ============================================================================
# Files
# ============================================================================
# A new layout of revision 2, ended by eco/release_1_5.eco. The reference
# netlist is the revision 2 synthesis that the layout starts from.
[files]
synth = "build/synth_1_1/cse.v"
def   = "build/flow/eco/release_1_5/7_eco.def"
gds   = "build/flow/eco/release_1_5/7_eco.gds"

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
# Faults
# ============================================================================
# Each rule mended in releases 1.2 to 1.5, undone again in a copy of the
# project, must fail the bench run that checks it.
[[fault]]
name  = "admission_wait"
patch = "tests/faults/admission_wait.patch"
fails = "bench:run/test=admission_order"

[[fault]]
name  = "turn_yield"
patch = "tests/faults/turn_yield.patch"
fails = "bench:run/test=admission_order"

[[fault]]
name  = "yield_far"
patch = "tests/faults/yield_far.patch"
fails = "bench:run/test=admission"

[[fault]]
name  = "yield_short"
patch = "tests/faults/yield_short.patch"
fails = "bench:run/test=ring_access"

[[fault]]
name  = "stale_choice"
patch = "tests/faults/stale_choice.patch"
fails = "bench:run/test=ring_forward"

[[fault]]
name  = "every_eviction"
patch = "tests/faults/every_eviction.patch"
fails = "bench:run/test=scheduling"

[[fault]]
name  = "hold_newest"
patch = "tests/faults/hold_newest.patch"
fails = "bench:run/test=scheduling"

[[fault]]
name  = "replica_stall"
patch = "tests/faults/replica_stall.patch"
fails = "bench:run/test=ring_access"

# The revision 2 register block stands in the patched copy, made again here.
[[fault]]
name  = "request_in_reset"
patch = "tests/faults/request_in_reset.patch"
build = "make rev2"
fails = "bench:run/test=ring_access"

# ============================================================================
# Committed hand-off views of release 1.5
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
