==============================================
Sign-off run 1: the complete run
==============================================

1. Run
======

``signoff run signoff/cse.toml -j 8 --record`` ran from a clean checkout of commit 148ad84 on the layout of route run 4 (commit e806c2a, whose RTL, constraints and flow 148ad84 keeps unchanged). It ran every check in both modes at every corner and took 98 minutes. Gate simulation took most of the time, because each of the 64 runs (8 bench runs, 4 starts, 2 netlists) ran about 75 times slower than on the RTL, and the DRC deck, whose 108 windows waited for free jobs. The run ended with SIGNOFF PASS.

2. Report
=========

These are the report's lines, with the notes on scan inputs left out.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    6 of 6 items passed, 92 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 154 s
   PASS  bench        13 of 13 items passed, 194 s
           note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
   PASS  crossings    8 of 8 items passed, 388 s
   PASS  equiv        6 of 6 items passed, 460 s
   PASS  coverage     3 of 3 items passed, 464 s
   PASS  placement    4 of 4 items passed, 826 s
   PASS  lvs          7 of 7 items passed, 936 s
   PASS  grid         7 of 7 items passed, 1032 s
   PASS  rtl          7 of 7 items passed, 1804 s
           note: not a full proof: 242 of 71041 compare points rest on 20000 random cycles
   PASS  electrical   13 of 13 items passed, 1982 s
   PASS  parasitics   3 of 3 items passed, 1985 s
   PASS  slack        36 of 36 items passed, 1995 s
   PASS  corners      11 of 11 items passed, 1995 s
   PASS  exceptions   3 of 3 items passed, 3336 s
   PASS  clocks       13 of 13 items passed, 3337 s
   PASS  constrained  19 of 19 items passed, 3337 s
   PASS  sdc          22 of 22 items passed, 3338 s
   PASS  power        4 of 4 items passed, 3685 s
   PASS  ir           2 of 2 items passed, 4468 s
   PASS  macros       19 of 19 items passed, 4689 s
   PASS  routing      5 of 5 items passed, 5219 s
   PASS  gatesim      16 of 16 items passed, 5413 s
   PASS  drc          3 of 3 items passed, 5611 s
           note: the deck ran on 108 of the die's 539 windows; --seed draws others
           note: 55248 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5872 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures follow. runs/signoff.csv holds them as the sign-off command wrote them with ``--record``.

.. table:: Figures of sign-off run 1

   ======================================  ====================================
   Figure                                  Value
   ======================================  ====================================
   Worst setup slack, every mode, corner   +83.5 ps
   Worst hold slack, every mode, corner    +6.1 ps
   IR drop, VDD and VSS                    1.48% and 1.43% (10.3 and 10.0 mV,
                                           at the peak unit's bank A SRAM)
   Power, run test=workload, TT            84.3 mW
   Mutants caught, all modules             27 of 30 (90%)
   Mutants caught, control logic           14 of 20 (70%)
   Coverage, lines and branches            98.3% and 96.2%
   sustained_msps                          8.75
   DRC violations (judged rules)           0
   ======================================  ====================================

The project's own checks passed on the same layout (``make own-checks`` with the final netlist for the reset check): crossings at SS and FF, SLVT 4.4%, utilization 53.6%, clocks (clk_core 348.0 ps at SS), the reset check on the RTL and the final netlist, the scan stitch and the scan shift of all 16 chains. ``make handoff`` then wrote every view of the integration notes from this layout.

3. Not checked here
===================

* The run does not judge the SRAMs beyond their pins. Their timing views are typical only, so paths through them are estimates, and their power is what the limits file states, so power and IR drop are estimates too.
* DRC ran on a fifth of the die's windows, as the sign-off command draws them, and 55,248 markers of 14 rules that stock blocks also break were not judged.
* The logic proof left 242 of 71,041 compare points (the replica delay registers of group B) to 20,000 random cycles.
* The bench runs take 60 s together in this run, over the 40 s that the sign-off command asks for.

4. Run s2: make signoff
=======================

``make signoff`` then ran on a clean checkout of d8468f1 with an empty build folder, in 2 hours 9 minutes. Synthesis and the layout flow rebuilt a netlist and a final DEF equal byte for byte to those of route run 4. The sign-off command gave SIGNOFF PASS with 29 checks passed, the record check among them (its 16 figures within 2% of runs/signoff.csv), and the own checks and the hand-off views passed.

::

   Sign-off of cse
     PASS  route
     FAIL  command (status 2)
     PASS  own-checks
     PASS  handoff
     verdict of the command: SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The target reported the command as failed although it had exited with 0 and SIGNOFF PASS, because it compared the whole verdict line with the two words "SIGNOFF PASS". It now matches the verdict's first words. The corrected test passed on this run's log and failed on a copy whose verdict was changed to SIGNOFF OPEN. The whole target was not run again after the correction.
