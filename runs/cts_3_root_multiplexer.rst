==============================================
Clock tree run 3: root multiplexer and leaves
==============================================

1. Run
======

Route run 3 left clk_core at 412.2 ps of insertion delay at SS against 350 ps. The clock path of the latest core register on the placed database of commit 735848e showed where the time went. The port buffer and the root multiplexer took 75 ps before the root gate, the multiplexer alone 51 ps, because synthesis had mapped the behavioural multiplexer to an OA222x2 with a 47 ps output slew. Below the root gate, 302 ps went through eight buffers and a correlator block gate, and the leaf buffers under the block gates were BUFx8 with 27 sinks at 40 ps each.

Tree settings were tried on that placed database, with the clock tree stage cut short after the tree. The figures are the latest clk_core register at SS with placement estimates.

.. table:: Tree trials on the placed database of 735848e (ps)

   ==============================================  ===========  ==========  ==========
   Tree                                            Root gate    Below the   Latest
                                                   output       root gate   register
   ==============================================  ===========  ==========  ==========
   As route run 3 (SLVT multiplexer, BUFx8 leaves)  102.4        322.4       424.8
   No BUFx8 (RVT multiplexer)                      146.7        267.3       414.0
   No BUFx8, trunks on M6 and M7                   n/a          n/a         425.5
   No BUFx8, inverters allowed                     146.7        267.3       414.0
   No BUFx8, slew aim 60 ps, leaves of 24          n/a          n/a         420.2
   ==============================================  ===========  ==========  ==========

2. Fix
======

The tree keeps M5 and M6 for its trunks, 70 ps as its slew aim and 32 sinks per leaf, and drops BUFx8 from its cells. The tree builder chose no inverter when allowed, so the tree stays without them. Each root multiplexer is built in the RTL from two levels of SLVT NAND2x2 cells, and the floorplan fixes both levels with the root gates at the clock entry.

3. Result
=========

Commit e806c2a, built from synthesis to GDS, gave these insertion delays from the project's clock check on the extracted layout (route run 4).

.. table:: Insertion delay at SS after routing (ps)

   ===========  ==========  ==========  ==========
   Domain       Route 3     Route 4     Limit
   ===========  ==========  ==========  ==========
   clk_core     412.2       348.0       350
   clk_half     389.0       366.5       420
   clk_quarter  391.0       340.8       420
   ===========  ==========  ==========  ==========

The core clock meets its limit with 2 ps to spare, so a later change to the tree or to the correlator's clock gates can lose it again.
