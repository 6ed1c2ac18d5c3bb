=====================================
Sign-off records: release 1.2
=====================================

1. Record run s15
=================

Run s15 is ``signoff run signoff/cse_1_2.toml -j 12 --record`` on the build of route run 6, from commit 7cdd741, which holds the layout scripts of 585257c, the 1.2 configuration and the hand-off views of that layout. It ran from 00:53 to 02:18 UTC on 2026-12-23 (1 hour 25 minutes), with a CI run beside it for its first 18 minutes, and wrote the rows of cse_1_2 in runs/signoff.csv. Its verdict and main lines are these.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 150 s
           note: the runs took 73 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  slack        36 of 36 items passed, 1063 s
   PASS  rtl          7 of 7 items passed, 1975 s
           note: not a full proof: 191 of 71128 compare points rest on 20000 random cycles
   PASS  clocks       13 of 13 items passed, 2022 s
   PASS  power        4 of 4 items passed, 2265 s
   PASS  ir           2 of 2 items passed, 2630 s
   PASS  drc          3 of 3 items passed, 3066 s
           note: the deck ran on 108 of the die's 539 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3511 s
   PASS  gatesim      22 of 22 items passed, 4939 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 204 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cse_1_2: 30 passed; not applicable: frozen, antenna, levels, record

The bench and the gate simulation ran all eleven runs, scheduling and ring_access among them, on the revision 2 RTL and on the synthesized and final netlists from three random starts and from all ones. The fault check planted each of the five faults of tests/faults/ in a copy of the project and saw its bench run fail. The mutants drawn gave 28 of 30 caught over all modules (two others proved equivalent and one set aside) and 16 of 20 in control logic. The survivors 8, 30, 91, 98, 101 and 102 are those that earlier draws numbered 8, 30, 90, 97, 100 and 101, each with its unit proof or unit test (Cell Search Engine Verification, section 4.3), and ``make prove-mutants`` passed again on the mended RTL (run pm11, commit 585257c). Coverage rose to 98.6% of lines (3,901 of 3,955) and 96.9% of branches (1,905 of 1,966). The worst setup path is in the peak unit's magnitude (u_peak.absolute[146] to magnitude[89]), and the worst shift hold is on scan_in[0] to u_clkgen.core_enable/SI at +3.3 ps, below the project's +5 ps aim.

The main figures against release 1.1 are given below.

.. table:: Sign-off figures of 1.1 (run s11) and 1.2 (run s15)

   ============================  ================  ================
   Figure                        1.1, s11          1.2, s15
   ============================  ================  ================
   Setup, func, SS               +24.0 ps          +54.8 ps
   Hold, func, FF                +6.7 ps           +6.5 ps
   Hold, shift, FF               +6.7 ps           +3.3 ps
   Setup, shift, SS              +6,525 ps         +6,308 ps
   Power, test=workload, TT      88.92 mW          88.27 mW
   IR drop, VDD and VSS          1.49%, 1.45%      1.50%, 1.45%
   Wire length                   717,948 um        709,762 um
   Synthesized cells             100,776           100,988
   Placed cells                  111,909           113,963
   Cell area                     18,091.4 um2      18,214.7 um2
   ============================  ================  ================

2. Run s14, stopped
===================

Run s14 was the same command on the first layout of 1.2 (commit f77b9b4), whose signal pins had moved. It passed every check that it reached, slack 36 of 36 among them, and was stopped after 37 minutes when that layout was replaced by the one with frozen pins. It wrote no record.

3. Not Run
==========

* No release run (``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout that holds this record, with an empty build folder) has been made for 1.2.
* ``make signoff`` of 1.2 in one step from a clean checkout has not been run. Its steps ran one by one on this build: ``make route``, ``make own-checks`` with the release stage, ``make handoff`` and the command.
