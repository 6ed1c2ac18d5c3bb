==========================================
Synthesis run 1: first count of the block
==========================================

1. Run
======

The whole RTL was first synthesized at the slow corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT cells, every register kept, on the working tree of 20 December 2026 before the core datapath was committed (commit 7e3349b added it). The planned size of the plan's unit table was about 64,000 cells before clock-tree and repair buffers.

2. Counts
=========

The count by unit is below, beside the plan's estimate. The second count is the synthesis of commit a488ee5, after the half-domain pipelining, the per-sequence peak hold and the scan output gates.

.. table:: Cells by unit

   ==================  ========  =================  =================  ==========
   Unit                Plan      First (registers)  a488ee5            Registers
   ==================  ========  =================  =================  ==========
   correlator array    31,000    39,224 (10,535)    46,503             11,015
   broadcast channel   8,000     10,537 (1,739)     10,556             1,751
   scheduler           2,500     7,713 (1,703)      8,315              1,851
   estimator           3,500     7,794 (1,044)      7,976              1,571
   transform           6,000     4,839 (558)        5,421              686
   secondary detector  4,000     5,444 (1,514)      5,268              1,514
   peak unit           2,500     3,766 (726)        3,902              789
   sample buffer       1,000     2,184 (383)        2,203              383
   ingress             1,000     1,022 (302)        1,080              302
   register block      1,500     2,087 (521)        2,163              520
   measurement         1,500     1,172 (326)        1,169              326
   output ports        1,500     1,204 (392)        1,201              392
   total               64,000    87,070 (19,755)    95,837             21,113
   ==================  ========  =================  =================  ==========

3. Diagnosis
============

The block is about 50% over the plan. Registers are a fifth of the cells, and the kit has no flip-flop with an enable or a synchronous reset, so each register bit costs about three cells. In the array, each lane's one-cycle loop is a carry-save stage and a written-out 24-bit prefix adder, and the lanes keep their own copies of the sample and sign registers for the loop's timing. The scheduler keeps the 24-bit timing of every queued candidate, which fair admission compares. The estimator derotates one sample per half cycle with two CORDIC lanes.

4. What followed
================

The planned size in the specification is corrected to these counts, about 96,000 synthesized and 103,000 placed with taps, scan, hold buffers and the tree. This is below the ceiling of 100,000 synthesized cells in the sign-off limits (their size check allows 1.5 times that), and above the statement of work's estimate of 50,000. Function was neither cut nor padded to move the count. The core was sized from this count at 52% utilization.
