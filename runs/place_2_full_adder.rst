=================================================
Placement runs 3 and 4: the lane loop and adders
=================================================

1. Runs
=======

Run 3 placed the RTL of commit 31045bf (the lanes' one-cycle loop reduced to one prefix adder) with the synthesis settings of a488ee5. Run 4 is commit da13f4f, the same RTL synthesized without the full adder cell (make place, 4 threads, in a clean checkout). Both are at the slow corner with derates, uncertainty and placement parasitics.

2. Failing paths
================

After run 2 (a488ee5) the remaining clk_core misses were the correlator lanes' accumulate, whose sign registers drove 34 loads through a select and a carry-save stage into the 24-bit adder, and the peak unit's magnitude stage. The lane change of 31045bf gives every lane its own registered 16-bit term, so the loop is one prefix adder. In run 3 the worst paths then carried ripple chains of FAx1 cells, whose weak outputs had high slews: the peak unit's magnitude stage (-39.6 ps, 7 endpoints) and the estimator lanes' accumulate (-21 ps, 6 endpoints). Synthesis had used 4,216 FAx1 cells. Seven intermediate placements of work in progress ranged from +9.4 to -108 ps, each time with a different path that held an FAx1 chain.

3. Fix
======

Synthesis no longer uses the full adder cell, and builds adders from simple gates.

4. Results
==========

.. table:: Placed timing at SS (ps)

   ============  ==========================  ==========================
   Clock         Run 3 (31045bf)             Run 4 (da13f4f)
   ============  ==========================  ==========================
   clk_core      -39.6 WNS, -204 TNS, 13     -1.5 WNS, -1.5 TNS, 1
   clk_half      +88.7                       +162.1
   clk_quarter   +235.0                      +254.3
   clk_scan      n/a                         +6,400.3 (shift)
   cells         100,794 (16,722 um2)        107,508 (17,370 um2)
   ============  ==========================  ==========================

Run 4 costs 6.7% more cells and its SLVT share is 4.4% of the placed cells. Its one failing endpoint is u_sample_buffer.fifo_read, fed from the core reset, which reaches the units through long chains of buffers and needs a tree of its own. Synthesis counts 100,854 cells, against the ceiling of 100,000 planned cells in the sign-off limits, whose size check allows 1.5 times that.

The project's own checks on run 4: SLVT 4.4%, utilization 52.1% (core 487.08 x 97.20 um), 16 scan chains within 0.1% of each other that shift a pattern through, the four-state reset check of the RTL and of the placed netlist, and the crossing report, in which every directed group among the three synchronous clocks has positive setup and hold slack at SS and FF with estimated parasitics and ideal clocks (worst setup 140.1 ps, quarter to core; worst hold 12.1 ps at FF, core to quarter).
