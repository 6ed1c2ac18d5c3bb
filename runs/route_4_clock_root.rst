==============================================
Route run 4: NAND root multiplexers
==============================================

1. Run
======

Commit e806c2a was built from synthesis to GDS with ``make route`` (4 threads). It carries the root multiplexers of NAND2x2 cells, the tree without BUFx8 leaves (clock tree run 3) and buffers on the scan outputs. The project's own checks then ran on the final layout with its extracted parasitics.

2. Results
==========

The new netlist first placed worse than before. Synthesis of the changed RTL gave 99,203 cells, and after placement one group of correlator window registers missed clk_core by up to 351.7 ps through a chain of wide OR cells. Timing repair after the tree mended it, and the router left no violation. Global routing ended with 40 tracks over the adjusted capacity on 40 gcell edges, none short of tracks.

.. table:: Slack after extraction (ps)

   ===========  ===========  =========  ========
   Scene        Clock        Setup WNS  Hold WNS
   ===========  ===========  =========  ========
   SS, func     clk_core     +78.1      +20.5
   SS, func     clk_half     +122.6     +28.5
   SS, func     clk_quarter  +215.3     +37.2
   FF, func     clk_core     +296.5     +6.1
   FF, func     clk_half     +440.8     +7.2
   FF, func     clk_quarter  +512.7     +7.9
   SS, shift    clk_scan     +6,487.5   +20.5
   FF, shift    clk_scan     +7,201.6   +6.1
   ===========  ===========  =========  ========

.. table:: Clock arrival at the sinks (ps)

   ===========  ======  =========  ====  =========  ====
   Domain       Sinks   SS         Skew  FF         Skew
   ===========  ======  =========  ====  =========  ====
   clk_core     15,111  348.0      47.5  236.0      35.3
   clk_half     5,530   366.5      42.8  245.8      30.7
   clk_quarter  2,433   340.8      31.6  224.6      25.2
   clk_ring     270     115.0      3.3   73.4       3.6
   ===========  ======  =========  ====  =========  ====

Every insertion delay and skew is within its limit, clk_core by 2.0 ps. The crossing report has no negative slack (worst hold +10.6 ps, clk_core to clk_quarter at FF). SLVT cells are 4.4% of 110,898 cells, and utilization is 53.6% of the 485.35 x 97.20 um core. The stages took 53 s (global placement), 336 s (tree), 148 s (route) and 46 s (final).
