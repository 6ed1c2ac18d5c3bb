=====================================
Sign-off records: release 1.1
=====================================

1. Record run s11
=================

Run s11 is ``signoff run signoff/cse_1_1.toml -j 12 --record`` on the build of eco run 3, from commit c70badf, which holds the 1.1 change file, configuration and hand-off views. It ran from 18:31 to 19:55 UTC (1 hour 24 minutes), beside a CI run and the rebuild of the 1.0.1 hand-off views, and wrote the 14 rows of cse_1_1 in runs/signoff.csv. Its verdict and main lines are these.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  bench        14 of 14 items passed, 290 s
           note: the runs took 65 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 703 s
   PASS  equiv        6 of 6 items passed, 966 s
   PASS  frozen       7 of 7 items passed, 1352 s
   PASS  slack        36 of 36 items passed, 2680 s
   PASS  rtl          7 of 7 items passed, 3782 s
           note: not a full proof: 241 of 71041 compare points rest on 20000 random cycles
   PASS  gatesim      18 of 18 items passed, 4299 s
   PASS  power        4 of 4 items passed, 4397 s
   PASS  ir           2 of 2 items passed, 4842 s
   PASS  drc          3 of 3 items passed, 4899 s
           note: the deck ran on 108 of the die's 539 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5023 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cse_1_1: 30 passed; not applicable: antenna, levels, faults, record

The bench and the gate simulation ran all nine runs, drop_clear among them, on the revision 2 RTL and on the synthesized and final netlists from three random starts and from all ones. The mutants drawn for the revision 2 RTL gave 27 of 30 caught over all modules (one other proved equivalent and one set aside) and 16 of 20 in control logic, with the survivors 8, 30, 31, 90, 97, 100 and 101, each of which the verification plan already lists with its unit proof or unit test (section 4.3), so the change adds no survivor. Coverage stayed at 98.3% of lines (3,865 of 3,931) and 96.3% of branches (1,884 of 1,956), and the saturating branch of DROP_COUNT stays unreached at the top level as in 1.0.1, because it is tested on its unit.

The main figures against release 1.0.1 are given below.

.. table:: Sign-off figures of 1.0.1 (run s10) and 1.1 (run s11)

   ============================  ================  ================
   Figure                        1.0.1, s10        1.1, s11
   ============================  ================  ================
   Setup, func, SS               +92.1 ps          +24.0 ps
   Hold, func and shift, FF      +6.7 ps           +6.7 ps
   Setup, shift, SS              +6,525 ps         +6,525 ps
   Power, test=workload, TT      88.92 mW          88.92 mW
   IR drop, VDD and VSS          1.49%, 1.45%      1.49%, 1.45%
   Clock skew, port skew         72.04, 39.24 ps   72.05, 39.25 ps
   Wire length                   716,949 um        717,948 um
   Synthesized cells             99,190            100,776
   Placed cells                  111,909           111,909
   Frozen, goals                 7 of 7, 7 of 7    7 of 7, 7 of 7
   ============================  ================  ================

The synthesized cell count is that of the revision 2 synthesis, which is the reference netlist of the 1.1 configuration, while the layout keeps the cells of the 1.0.1 netlist.

2. Release run s12
==================

Run s12 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 5cf617b, which holds the record of run s11, with an empty build folder. It ran from 20:05 to 22:05 UTC (2 hours), while a CI run shared the machine for its first 19 minutes. The layout steps took about 25 minutes for the three layouts, and the rebuilt 1.1 netlist and DEF, and the revision 2 synthesis, equal those of eco run 3 and run s11. The target's own lines and the command's verdict are these.

.. code-block:: text

   PASS change file: eco/cse_1_1.eco is what scripts/eco_1_1.py writes from release 1.0.1
   PASS handoff constraints: read on their own, and 66 figures within 2.0 ps of the working constraints
   PASS own-checks
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  bench        14 of 14 items passed, 210 s
           note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        36 of 36 items passed, 1595 s
   PASS  mutants      2 of 2 items passed, 4532 s
   PASS  rtl          7 of 7 items passed, 4689 s
   PASS  ir           2 of 2 items passed, 5115 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cse_1_1: 31 passed; not applicable: antenna, levels, faults
   Sign-off of cse: signoff/cse_1_1.toml
     PASS  route
     PASS  handoff
     PASS  command
     PASS  own-checks

Every figure equalled the record of run s11. The hand-off views built in the run equal the committed ones, and handoff/MANIFEST is the one that the run wrote, whose GDS and SPEF checksums differ from those of the build of eco run 3 by the files' time stamps.

3. Releases 1.0 and 1.0.1 with these scripts: run s13
=====================================================

Run s13 is ``make signoff-1-0 SIGNOFF_FLAGS=--release`` on a clean checkout of 8902f0b, which holds the scripts of release 1.1 and the records of 1.0 and 1.0.1 unchanged, with an empty build folder. It ran from 22:52 UTC on 2026-12-21 to 01:44 UTC on 2026-12-22 (2 hours 52 minutes), with the machine to itself. The target ran the configurations signoff/cse.toml and signoff/cse_1_0_1.toml one after the other on revision 1, with the 1.0.1 hand-off views built into build/handoff_1_0_1 and compared with handoff/1.0.1.

* The layout steps took 18 minutes and rebuilt all three layouts. The synthesized netlist, every stage's DEF up to the final one, and the netlists and DEFs of 1.0, 1.0.1 and 1.1 are byte for byte those of the working build of eco run 3.
* The 1.0.1 hand-off views were built, and their stand-alone constraints passed (66 figures within 2.0 ps of the working constraints). The own checks passed on the 1.0.1 layout.
* The command gave SIGNOFF PASS for both configurations with the release bars, and each compared its 16 recorded figures with runs/signoff.csv.

The target's own lines and the verdicts are these.

.. code-block:: text

   PASS handoff constraints: read on their own, and 66 figures within 2.0 ps of the working constraints
   PASS slvt: 3.7% of the cells are SLVT, limit 25%
   PASS utilization: 53.8% with 111909 cells and 13 SRAMs
   PASS own-checks
   PASS  bench        13 of 13 items passed, 173 s
           note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        36 of 36 items passed, 1623 s
   PASS  gatesim      16 of 16 items passed, 3992 s
   PASS  drc          3 of 3 items passed, 4291 s
   PASS  mutants      2 of 2 items passed, 4377 s
   PASS  ir           2 of 2 items passed, 4696 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 921 s
   PASS  slack        36 of 36 items passed, 2382 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cse_1_0_1: 31 passed; not applicable: antenna, levels, faults
   PASS signoff-command: SIGNOFF PASS for signoff/cse.toml signoff/cse_1_0_1.toml
   Sign-off of cse: signoff/cse.toml signoff/cse_1_0_1.toml
     PASS  route
     PASS  handoff
     PASS  command
     PASS  own-checks

The figures equal the records of runs s8 (1.0) and s7 (1.0.1): setup +92.1 ps in both, hold +5.6 ps (1.0, shift mode) and +6.7 ps (1.0.1), 99,190 synthesized cells, 88.92 mW. The 1.0 configuration ran in 1 hour 18 minutes and the 1.0.1 configuration in 1 hour 10 minutes.

4. Not run
==========

Run s13 is a release run and wrote no record; the rows of 1.0 and 1.0.1 in runs/signoff.csv stay those of runs s8 and s7, with which it compared. The 1.0 and 1.0.1 configurations and the 1.1 configuration ran in two targets and two runs (s13 and s12), not in one step, because one step would take about four and a half hours.
