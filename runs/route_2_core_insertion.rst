========================================
Route runs 2 to 7: core insertion delay
========================================

1. Runs
=======

These runs carry the fixes of route run 1 (both modes timed at both corners,
port buffers, scan enable buffered) and look for the core clock's insertion
delay, which the specification bounds at 350 ps. Runs 2 to 4 used the placed
database of 07:16 UTC and runs 5 to 7 that of 07:55 UTC, each from a new
synthesis. All ran the tree, route and final stages with eight threads.
Insertion delays are from the project's clock check on the final stage's
DEF and extracted parasitics, at SS.

2. Cause and fixes
==================

The clock port buffer of route run 1 put about 16 ps ahead of the core root
multiplexer, and run 2 read 369.6 ps. Its clock path showed the tree builder
had hung the core root gate behind a BUFx8 of the multiplexer net (26 ps),
to balance it with the divided roots, whose own limit is 420 ps.

Run 3 took the core root gate back onto the multiplexer output and read
351.7 ps. Run 4 aimed the leaves at 55 ps of slew in place of 70 and read
361.3 ps, because the builder then left the core gate on the multiplexer by
itself and built a different tree; the aim was set back to 70 ps. Cloning
the functional clock gates was tried at the tree stage on the 07:55
database: the tree came out later (377 ps in the builder's own estimate) with
171 pins over a limit, and it was not routed.

On the 07:55 database, run 5 read 361.1 ps at the clock pin of the
u_peak.u_bank_b SRAM, whose buffer had been chosen on a net that predicted
7 ps later than its registers. Run 6 weighs lateness three times in that
choice, and then read 357.3 ps at u_clkgen.phase[0]. That register stands on
the multiplexer net behind the buffer that run 3 bypassed, so it kept the
old latency while the core domain moved 26 ps earlier. Run 7 removes that
buffer instead, so that the core gate and those registers move together.

Sign-off (``--only slack,electrical``) on run 7 passed slack in both modes
at SS, TT and FF (setup +42.6 ps, hold +5.0 ps), and failed one electrical
item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: llr_ready

Setup repair had rebuilt the logic behind llr_ready onto the port net. Run 8
therefore gives every switching input a buffer of its own and keeps the
buffers and port nets out of later repairs. It also tried a BUFx24 root
buffer and a BUFx4f clock port buffer, and read 364.5 ps. Sign-off
(``--only slack,electrical``) on run 8 passed all 13 electrical items and
all 36 slack items (setup +33.2 ps, hold +8.9 ps).

The runs gave these figures.

=====  ==========================  ==========  =====  =========  ===========  ==========  ==========
Run    Change                      clk_core    skew   clk_half   clk_quarter  setup, SS   hold, FF
=====  ==========================  ==========  =====  =========  ===========  ==========  ==========
2      modes, port buffers         369.6       64.2   359.8      364.7        +20.6       +7.0
3      core gate on multiplexer    351.7       64.3   369.1      371.8        +24.3       +10.2
4      slew aim 55 ps              361.3       51.6   364.4      368.1        +25.1       +6.4
5      new placement               361.1       48.3   364.8      376.0        +30.7       +11.5
6      SRAM lateness weighed       357.3       63.5   363.7      375.3        +12.2       +9.7
7      buffer removed              350.4       57.0   363.8      353.9        +33.8       +6.4
8      every input buffered        364.5       56.5   370.8      369.1        +16.3       +9.6
=====  ==========================  ==========  =====  =========  ===========  ==========  ==========

Slacks are the worst over all clocks in the flow's extracted timing, in ps,
with the shift scenes included. Every run met setup and hold in all four
scenes, and detailed routing ended with no violation in each. At FF every
run met the insertion and skew limits.

3. Remaining miss
=================

The core clock stays 0.4 to 19.6 ps over its 350 ps at SS. About 115 ps of
it lies ahead of the tree: the port buffer (16 ps), the OA222 root
multiplexer (41 to 47 ps), the root gate (29 to 33 ps) and the root buffer
(35 ps). Below the root gate the core tree is balanced within 57 ps, with
8,700 of its 12,906 sinks within 10 ps of the latest, so that no single
branch sets the figure. Changes elsewhere, such as a new placement or more
port buffers, moved the latest sink by up to 14 ps between runs, which is
more than any change aimed at it gained.

4. Not checked here
===================

The clock check reads the flow's own extraction. Sign-off extracts again with its
own tool, which read a mean latency of 321 ps on route run 1. All runs used
the placed database before scan stitching, so shift-mode hold along the
chains is not yet repaired.
