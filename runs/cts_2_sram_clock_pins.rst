========================================
Clock tree run 2: SRAM clock pins
========================================

1. Run
======

The SRAM clock pins are taken off the root nets before the tree and put back
on the register tree of their own domain after it. Three ways of putting
them back were run on the placed database of 06:47 UTC. Arrivals are from
the project's clock check (``make -f scripts/checks.mk check-clocks``) on the
stage's DEF, with placement estimates, at SS.

2. Cause and fix
================

With the first tree, joining each SRAM to the nearest ungated leaf net left
the replica SRAM 82 um from its leaf buffer, and three SRAMs on one leaf.
The replica SRAM was clocked at 729 ps in that session, and its inputs
missed hold by 137 ps, which hold repair could not mend.

A buffer of its own beside each SRAM pin mends the long leaf wire. Driven
with the nearest leaf buffer, from that buffer's input net, it still left
the replica SRAM latest in its domain, because the correlator's registers
near it are all behind lane gates and the nearest ungated leaf is far away.
Driven from the ungated tree net whose arrival plus the buffer came nearest
the registers of the closest leaf, without a bound on distance, the replica
buffer was driven from a net 245 um away.

The distance is now bounded to 60 um and the wire priced at 0.5 ps/um. Every
SRAM then found a net within 60 um, and no SRAM pin was the latest sink of
its domain.

The three buffered runs gave these figures, with the SLVT tree of clock
tree run 1.

==============================================  ================  ===============
SRAM buffer driven from                         clk_core latest   clk_core skew
==============================================  ================  ===============
Input net of the nearest leaf buffer            500 (replica)     172
Net nearest in arrival, no distance bound       613 (replica)     285
Net nearest in arrival, within 60 um            485 (register)    157
==============================================  ================  ===============

3. Not checked here
===================

The last row still reads the platform's clock wire estimate. On extracted
parasitics the same tree read 347 ps and 58 ps (route run 1).
