==============================================
Route run 3: the committed flow to GDS
==============================================

1. Run
======

Commit 6a4b45a was built from a clean checkout with ``make route`` (4 threads): synthesis, placement with stitched scan chains, the clock tree, routing, the final stage and the GDS merge. The project's own checks then ran on the final layout with its extracted parasitics, and the sign-off command ran on it without the function group (bench, coverage, mutants and gate simulation), which CI and the function runs cover.

2. Results
==========

The router left no violation, and global routing ended with 20 tracks over the adjusted capacity on 20 gcell edges, none of them short of tracks. Slack after extraction, in ps, was the following.

.. table:: Slack after extraction (ps)

   ===========  ===========  =========  ========
   Scene        Clock        Setup WNS  Hold WNS
   ===========  ===========  =========  ========
   SS, func     clk_core     +69.3      +23.8
   SS, func     clk_half     +165.8     +19.9
   SS, func     clk_quarter  +237.7     +12.5
   FF, func     clk_core     +275.0     +4.7
   FF, func     clk_half     +448.9     +6.3
   FF, func     clk_quarter  +517.3     +6.7
   SS, shift    clk_scan     +6,443.6   +12.4
   FF, shift    clk_scan     +7,174.2   +1.6
   ===========  ===========  =========  ========

The clock check gave these insertion delays and skews.

.. table:: Clock arrival at the sinks (ps)

   ===========  ======  =========  ====  =========  ====
   Domain       Sinks   SS         Skew  FF         Skew
   ===========  ======  =========  ====  =========  ====
   clk_core     15,111  412.2      57.7  279.1      50.7
   clk_half     5,530   389.0      16.8  262.3      18.0
   clk_quarter  2,433   391.0      33.4  246.1      21.3
   clk_ring     270     169.8      2.2   97.0       2.4
   ===========  ======  =========  ====  =========  ====

clk_core misses its 350 ps insertion target at SS by 62.2 ps. The earliest core sink is reached at 354.5 ps, so the whole tree lies late rather than one branch. About 115 ps stands ahead of the tree: the port buffer, the root multiplexer (an AO/OA cell built by synthesis), the root gate and the root buffer. The divided clocks meet their 420 ps, and every skew is within 80 ps.

The crossing report, with propagated clocks and extracted parasitics, has no negative slack.

.. table:: Crossing report (ps)

   ===========  ===========  ========  =======  ========  =======
   Launch       Capture      Setup SS  Hold SS  Setup FF  Hold FF
   ===========  ===========  ========  =======  ========  =======
   clk_core     clk_half     168.3     60.5     448.9     22.4
   clk_half     clk_core     175.2     72.8     460.8     16.7
   clk_core     clk_quarter  237.7     12.5     517.3     12.0
   clk_quarter  clk_core     141.7     84.0     492.6     28.7
   clk_half     clk_quarter  849.7     207.8    1,269.3   118.8
   clk_quarter  clk_half     673.5     307.0    1,238.0   129.0
   clk_ring     clk_quarter  3,235.0   bounded  3,402.0   bounded
   clk_quarter  clk_ring     3,313.3   bounded  3,437.6   bounded
   ===========  ===========  ========  =======  ========  =======

The ring crossing is bounded by a maximum delay and has no hold check, as the constraints give. SLVT cells are 4.2% of 115,790 placed cells, utilization is 53.8% with the repair and tree buffers, and the 16 scan chains hold their balance of 0.1%. The stages took 295 s (tree), 163 s (route) and 64 s (final).

3. Sign-off lines
=================

The sign-off run on this layout (all groups but the function group) gave these lines before this record was written. Routing, power, drop, DRC, clocks, the constraint checks and the goals had not ended.

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_out[10], ...
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        34 of 36 items passed
           fail hold/shift/FF: -0.010106 ns, scan_in[2] to ...g_lane[6].u_lane_a.accumulator_q[19]/SI
           fail hold/shift/TT: -0.000328 ns, the same path
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed

The scan output gates drive their ports directly, and the first flip-flop of chain 2 lies close to its scan input, so the shift-mode hold repair left one path 10 ps short at FF. Both stand in the pending list.

4. What follows
===============

The clk_core insertion delay stands in the pending list with its figure. A root multiplexer of one kit cell with a kept name, placed with the root gates, would remove part of the delay ahead of the tree.
