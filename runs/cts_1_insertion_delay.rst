========================================
Clock tree run 1: insertion delay
========================================

1. Run
======

The clock tree stage (``flow/cts.tcl``) was run on the placed database of
20 December 2026, 06:47 UTC (3_2_detail_place, before scan stitching), with
eight router threads. The first tree used LVT buffers from BUFx4 to BUFx16f,
leaves of 20 sinks, a slew aim of 70 ps and no inverters. The arrivals below
are late arrivals at register clock pins at SS, with the M5 and M6 clock wire
estimate, measured in the same session after the tree.

2. Cause
========

The registers of every synchronous domain arrived between 487 and 538 ps,
against 350 ps for clk_core. The clock path of the latest register showed
three causes ahead of the tree proper:

* the tree builder put a root and a leaf buffer on the clk_core port net,
  which reaches only the root multiplexer (43 ps);
* the root multiplexer is an RVT OA222x2 (60 to 80 ps);
* the register tree below the root gate had up to 15 levels, with BUFx4
  leaves at 70 ps each.

3. Fix
======

The port net is left out of the tree (``set_cts_config -skip_nets``), the
multiplexer takes its SLVT twin, the three root gates take ICGx4 SLVT (one
type for all three), the tree is built from SLVT BUFx8 to BUFx24, and leaves
take up to 32 sinks. Upsizing the functional clock gates was tried and gave
nothing, because the tree builder sizes them again by load. A slew aim of
75 ps gave a later tree (371 ps) with 92 ps at a register pin, and was not
kept.

The register arrivals at SS in the same session were these.

========================  =========  =========  ===========  =========
Tree                      clk_core   clk_half   clk_quarter  clk_ring
========================  =========  =========  ===========  =========
LVT, leaves of 20         538        534        528          234
Port net skipped, SLVT    396        388        394          201
As above, leaves of 32    364        371        359          202
========================  =========  =========  ===========  =========

4. Not checked here
===================

These arrivals use the session's own clock wire estimate. The project's
clock check estimates clock wires at the platform's 51 ohm/um and read
485 ps for the same tree, so the tree was judged again on global routes and
on extracted parasitics (route run 1).
