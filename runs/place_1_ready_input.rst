=================================================
Placement runs 1 and 2: the LLR ready input
=================================================

1. Runs
=======

Both runs took the block from synthesis through detailed placement with the flow of commit 9f6e8cf, at the slow corner with derates, uncertainty and placement parasitics. Run 1 used the working tree of 07:38 UTC, before the LLR port change. Run 2 is commit a488ee5 (make place, 4 threads), with the LLR port change and the stitched scan chains.

2. Failing paths
================

Run 1 missed clk_core by 116.9 ps on 212 endpoints. The worst paths ran from the llr_ready port, whose budget is 445 ps, through two selects with a fanout of 128 into the LLR output registers.

::

   Startpoint: llr_ready (input port clocked by clk_core)
   Endpoint: u_llr_port.output_data[113]$_SDFFE_PP0P_
                               -116.9   slack (VIOLATED)

The plan's rule is that a ready input goes straight into a register. The port loaded its output register from the ready input, so every data bit was on the ready path.

3. Fix
======

The LLR port now loads its output register only while it is empty, as the report port does, so llr_ready reaches the llr_valid register alone. Each transfer is followed by one cycle without valid, which is shorter than the half period between beats.

4. Results
==========

.. table:: Placed timing at SS (ps)

   ===========  ============================  ============================
   Clock        Run 1 (working tree, 07:38)   Run 2 (a488ee5)
   ===========  ============================  ============================
   clk_core     -116.9 WNS, -7,029 TNS, 212   -41.6 WNS, -938 TNS, 78
   clk_half     +4.6                          +10.3
   clk_quarter  +255.3                        +229.6
   clk_scan     +6,141.1 (shift)              +6,362.5 (shift)
   cells        102,334                       102,588
   ===========  ============================  ============================

Run 2 is within the specification's 5% of the period on every clock (clk_core -44 ps). Its remaining clk_core misses are the correlator lanes' one-cycle accumulate, whose sign registers drive 34 loads, and the peak unit's magnitude stage. Global routing of run 1 used 13.1% of the resources with no overflow.

5. Earlier runs
===============

The first placements put every cell at a random point of its region's strip, and the result could not route. Placing first for wire length and then mapping the cells into their strips was decided on the partial netlist of the morning.

.. table:: Guide method, partial netlist

   ===============================  =====================  ================  ===========
   Method                           clk_core WNS / TNS     Route overflow    Wire length
   ===============================  =====================  ================  ===========
   random start in the strip        -174.6 / -42,018 ps    33% of the die    2.16 M um
   wire-length start, mapped        -15 / -59 ps           none              0.82 M um
   ===============================  =====================  ================  ===========
