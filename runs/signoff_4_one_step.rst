==============================================
Sign-off run 4: record and one-step release
==============================================

1. Runs
=======

The runs below complete the sign-off of release 1.0.1 (eco run 2, commit f7a2e3d) and of the 1.0 database beneath it.

.. table:: Runs of this record

   =====  ==============================================  =========  ==============================================
   Run    Command                                         Checkout   Result
   =====  ==============================================  =========  ==============================================
   s8     make signoff-command with the 1.0               a672c79    SIGNOFF PASS, 28 checks passed, 6 not
          configuration alone and --record, on the                   applicable, 14 figures recorded, 87 minutes
          build of run s5
   s9     make signoff SIGNOFF_FLAGS=--release, empty     b02644d    route, hand-off and own checks passed, 1.0
          build folder                                               SIGNOFF PASS (29 passed), 1.0.1 SIGNOFF FAIL
                                                                     (28 passed, power, IR drop and record
                                                                     failed), 2 hours 58 minutes
   s10    make signoff SIGNOFF_FLAGS=--release, empty     89aceeb    route, hand-off and own checks passed, 1.0
          build folder                                               SIGNOFF PASS (29 passed), 1.0.1 SIGNOFF
                                                                     PASS (31 passed), record compared in full
                                                                     in both, 3 hours 6 minutes
   pm10   make prove-mutants -j 3                         89aceeb    see section 5
   =====  ==============================================  =========  ==============================================

Run s8 is the complete run with ``--record`` of the 1.0 configuration (signoff/cse.toml), whose record had come from the partial run s3. It ran from a clean checkout of a672c79 on the build that make signoff run s5 had made from an empty build folder, with 12 jobs, from 06:14 to 07:41 UTC on 2026-12-21. It rewrote runs/signoff.csv byte for byte as it stood, so the 14 figures of the 1.0 configuration that s3 wrote are now those of a complete run. The rows of the 1.0.1 configuration come from its complete run s7.

2. Report of run s8
===================

These are the check lines of run s8 (log build/signoff_cse.log), with the notes left out.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 120 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  structure    6 of 6 items passed, 158 s
   PASS  bench        13 of 13 items passed, 195 s
   PASS  placement    4 of 4 items passed, 382 s
   PASS  coverage     3 of 3 items passed, 424 s
   PASS  crossings    8 of 8 items passed, 716 s
   PASS  equiv        6 of 6 items passed, 827 s
   PASS  grid         7 of 7 items passed, 1500 s
   PASS  lvs          7 of 7 items passed, 1542 s
   PASS  electrical   13 of 13 items passed, 1959 s
   PASS  parasitics   3 of 3 items passed, 1969 s
   PASS  slack        36 of 36 items passed, 1982 s
   PASS  corners      11 of 11 items passed, 1983 s
   PASS  exceptions   3 of 3 items passed, 3703 s
   PASS  clocks       13 of 13 items passed, 3706 s
   PASS  constrained  19 of 19 items passed, 3706 s
   PASS  sdc          22 of 22 items passed, 3706 s
   PASS  rtl          7 of 7 items passed, 3997 s
   PASS  gatesim      16 of 16 items passed, 4175 s
   PASS  macros       19 of 19 items passed, 4295 s
   PASS  drc          3 of 3 items passed, 4585 s
   PASS  mutants      2 of 2 items passed, 4625 s
   PASS  routing      5 of 5 items passed, 4735 s
   PASS  power        4 of 4 items passed, 4795 s
   PASS  ir           2 of 2 items passed, 5178 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its report gave these figures. The mutant check caught 27 of 30 over all modules (90%, one more proved equivalent by the command and one set aside) and 16 of 20 in control logic (80%), with survivors 8, 30, 31, 90, 97 and 101 as before. Coverage reached 98.3% of lines (3,861 of 3,929) and 96.3% of branches (1,881 of 1,954). Static IR drop was 1.49% on VDD and 1.45% on VSS. The drawn rule deck ran on 108 of the die's 539 windows with 0 violations in the judged rules. The bench runs took 72 s in all.

3. Run s9
=========

Run s9 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of b02644d, the commit that held the record, with an empty build folder. That commit is not in the history: its files were those of a672c79 with this record of run s8 added, so the layout, the RTL, the constraints and runs/signoff.csv were those of a672c79. It ran from 07:42 to 10:40 UTC on 2026-12-21 with 12 jobs, and CI ran beside it for its first 27 minutes (``.ci/run`` with an empty HOME on another clean checkout of b02644d, which passed). Synthesis, layout and both change files took 23 minutes. Their DEFs (6_final, release 1.0 and 1.0.1) equal those of run s5 byte for byte, and so do the netlist, LEF, Liberty views, constraints and crossing report of the hand-off. Its GDS and SPEF differ from those of s5 in their time stamps only, and KLayout's layout comparison found the two GDS files equal in every cell and shape.

The make target's summary was this.

::

   Sign-off of cse
     PASS  route
     PASS  handoff
     FAIL  command (status 2)
     PASS  own-checks
     verdict of the command on cse: SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     verdict of the command on cse_1_0_1: SIGNOFF FAIL cse_1_0_1 (not signed off): 28 passed; failed: power, ir, record; not applicable: antenna, levels, faults

The 1.0 configuration passed every check with the release bars in 75 minutes, and its record check compared all 14 figures with runs/signoff.csv (16 of 16 items). The check lines of the 1.0.1 configuration were these, with the notes left out.

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  size         2 of 2 items passed, 128 s
   PASS  structure    6 of 6 items passed, 195 s
   PASS  bench        13 of 13 items passed, 212 s
   PASS  design       14 of 14 items passed, 289 s
   PASS  coverage     3 of 3 items passed, 566 s
   PASS  equiv        6 of 6 items passed, 670 s
   PASS  placement    4 of 4 items passed, 708 s
   PASS  crossings    8 of 8 items passed, 822 s
   PASS  grid         7 of 7 items passed, 827 s
   PASS  frozen       7 of 7 items passed, 949 s
   PASS  lvs          7 of 7 items passed, 1297 s
   PASS  electrical   13 of 13 items passed, 1353 s
   PASS  parasitics   3 of 3 items passed, 1357 s
   PASS  slack        36 of 36 items passed, 1370 s
   PASS  corners      11 of 11 items passed, 1370 s
   PASS  exceptions   3 of 3 items passed, 3503 s
   PASS  clocks       13 of 13 items passed, 3507 s
   PASS  constrained  19 of 19 items passed, 3508 s
   PASS  sdc          22 of 22 items passed, 3508 s
   PASS  macros       19 of 19 items passed, 3667 s
   ERROR power        0 of 1 items passed, 3952 s
           error run: the workload test=workload fails on the final netlist: no verdict after 40 minutes
   ERROR ir           0 of 1 items passed, 3952 s
           error run: the workload test=workload fails on the final netlist: no verdict after 40 minutes
   PASS  routing      5 of 5 items passed, 4162 s
   PASS  mutants      2 of 2 items passed, 4182 s
   PASS  rtl          7 of 7 items passed, 4236 s
   PASS  drc          3 of 3 items passed, 4370 s
   PASS  gatesim      16 of 16 items passed, 4452 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  record       14 of 15 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw
   SIGNOFF FAIL cse_1_0_1 (not signed off): 28 passed; failed: power, ir, record; not applicable: antenna, levels, faults

The power and IR checks take their activity from run test=workload on the final netlist. In the 1.0 configuration of the same run that simulation took 2,002 s (185 ns of simulated time a second) against its time-out of 2,400 s. In the 1.0.1 configuration it started at 09:48 with the other checks of that configuration running beside it, and had no verdict when the time-out ended it. The netlists of the two configurations differ by the four buffers of the change. Every other check of 1.0.1 passed, and each of the 14 figures that it measured equalled its record. Its setup slack was +92.1 ps (func, SS), its hold slack +6.7 ps (func and shift, FF), and its goals 7 of 7 (4 cells added, 6 nets rerouted, none removed, resized or moved). The mutant check caught 27 of 30 and 16 of 20 with the survivors of section 2, coverage was 98.3% of lines and 96.3% of branches, and the bench runs took 61 s in all.

The own checks gave the figures of the README on the 1.0.1 layout. The clock check read clk_core at 348.33 ps in the layout tool's timer and 348.56 ps in the open timer at SS, the two timers at most 0.23 ps apart, and skew at most 55.94 ps at SS and 40.85 ps at FF. The crossings' worst hold was +10.8 ps, utilization 53.8% with 111,909 cells and SLVT 3.7%. The 16 scan chains shifted their pattern, the reset check passed, and the stand-alone constraints agreed with the working ones in 66 of 66 figures.

Both configurations now double every time-out (``patience = 2``, commit 572e2da). Run s9p was then ``signoff run signoff/cse_1_0_1.toml --only power,ir -j 4`` on the build of s9 with the configurations of commit 572e2da, from 10:44 to 11:55 UTC, with CI beside it for its first half hour. It passed power (4 of 4 items, 88.92 mW, 100% of 454,048 pins annotated, equal to the record) and IR drop (1.49% on VDD, 1.45% on VSS), and ended as SIGNOFF PARTIAL, as a partial run must. Its workload simulation took 2,379 s (156 ns of simulated time a second). make signoff has not been run again since, so the one-step sign-off of 1.0.1 and its release bars remain open.

4. Run s10
==========

Run s10 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 89aceeb, which holds the record and the doubled time-outs, with an empty build folder. It ran from 12:19 to 15:25 UTC on 2026-12-21 with 12 jobs, and CI ran beside it for its first 32 minutes (``.ci/run`` with an empty HOME on another clean checkout of 89aceeb, which passed). Synthesis, layout and both change files ended at 12:43. The hand-off views were then built and tested, and the own checks ran from 13:07 to 13:19 beside the command. The command signed off the 1.0 configuration from 12:52 to 14:10 and then the 1.0.1 configuration from 14:10 to 15:25. The rebuilt LEF, netlist, Liberty views, constraints and crossing report have the hashes of handoff/MANIFEST. The GDS and SPEF differ from them, as the README says, and were not compared by layout this time.

The make target's summary was this.

::

   Sign-off of cse
     PASS  route
     PASS  handoff
     PASS  command
     PASS  own-checks
     verdict of the command on cse: SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     verdict of the command on cse_1_0_1: SIGNOFF PASS cse_1_0_1: 31 passed; not applicable: antenna, levels, faults

The check lines of the 1.0.1 configuration were these, with the notes left out.

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  size         2 of 2 items passed, 141 s
   PASS  design       14 of 14 items passed, 156 s
   PASS  bench        13 of 13 items passed, 176 s
   PASS  structure    6 of 6 items passed, 209 s
   PASS  coverage     3 of 3 items passed, 449 s
   PASS  equiv        6 of 6 items passed, 767 s
   PASS  frozen       7 of 7 items passed, 1069 s
   PASS  electrical   13 of 13 items passed, 1310 s
   PASS  parasitics   3 of 3 items passed, 1318 s
   PASS  slack        36 of 36 items passed, 1330 s
   PASS  corners      11 of 11 items passed, 1330 s
   PASS  lvs          7 of 7 items passed, 1435 s
   PASS  crossings    8 of 8 items passed, 1821 s
   PASS  placement    4 of 4 items passed, 1976 s
   PASS  rtl          7 of 7 items passed, 2715 s
   PASS  exceptions   3 of 3 items passed, 3192 s
   PASS  clocks       13 of 13 items passed, 3193 s
   PASS  constrained  19 of 19 items passed, 3194 s
   PASS  sdc          22 of 22 items passed, 3194 s
   PASS  grid         7 of 7 items passed, 3626 s
   PASS  power        4 of 4 items passed, 3865 s
   PASS  macros       19 of 19 items passed, 4114 s
   PASS  drc          3 of 3 items passed, 4351 s
   PASS  routing      5 of 5 items passed, 4390 s
   PASS  gatesim      16 of 16 items passed, 4403 s
   PASS  mutants      2 of 2 items passed, 4413 s
   PASS  ir           2 of 2 items passed, 4456 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cse_1_0_1: 31 passed; not applicable: antenna, levels, faults

The 1.0 configuration passed the same checks but frozen and rebuilt, which it does not list, with its record compared in full (16 of 16 items), in 4,698 s. The workload simulation that gives power and IR drop their activity took 2,281 s in the 1.0 configuration and 2,359 s in 1.0.1, of the 4,800 s that the doubled time-out allows. The figures of 1.0.1 were these.

.. table:: Figures of run s10, release 1.0.1

   ===============================  ===============================================
   Figure                           Value
   ===============================  ===============================================
   Setup slack, SS                  +92.1 ps
   Hold slack, FF                   +6.7 ps (+5.6 ps in the 1.0 configuration)
   Power, run test=workload, TT     88.92 mW, 100% of 454,048 pins annotated
   Static IR drop                   1.49% (VDD) and 1.45% (VSS), at u_peak.u_bank_a
   Coverage                         98.3% of lines, 96.3% of branches
   Mutants                          27 of 30 (90%), 16 of 20 (80%)
   Bench runs                       13 of 13 items, 65 s in all
   DRC                              258 rules on 108 of the die's 539 windows, 0
                                    violations in the judged rules
   Synthesized cells                99,190
   ===============================  ===============================================

The own checks gave the figures of run s9: clk_core at 348.33 ps in the layout tool's timer and 348.56 ps in the open timer at SS, the timers at most 0.23 ps apart, skew at most 55.94 ps at SS and 40.85 ps at FF, crossings' worst hold +10.8 ps, utilization 53.8% with 111,909 cells, SLVT 3.7%, 16 scan chains shifting their pattern, the reset check passing and the stand-alone constraints within 2 ps of the working ones in 66 of 66 figures.

Nothing of the sign-off was left out. The DRC deck ran on the sampled windows that the command draws, as in every earlier run.

5. Run pm10
===========

Run pm10 is ``make prove-mutants -j 3`` on a clean checkout of 89aceeb with an empty build folder, from 15:34 to 15:47 UTC on 2026-12-21, after run s10 had ended. Every result passed. These are its lines.

::

   PASS 08_transform_enable_reset PROVED: invariant 08_transform_enable_reset.sv with the outputs, k-induction length 2, smtbmc yices (15 s)
   PASS 31_slot_reference_reset PROVED: invariant 31_slot_reference_reset.sv with the outputs, k-induction length 2, smtbmc yices (72 s)
   PASS 90_pbch_enable_wait_combine PROVED: invariant 90_pbch_enable_wait_combine.sv with the outputs, k-induction length 2, smtbmc yices (411 s)
   PASS 97_pbch_product_load PROVED: invariant 97_pbch_product_load.sv with the outputs, k-induction length 2, smtbmc yices (645 s)
   PASS 101_pbch_input_shift PROVED: invariant 101_pbch_input_shift.sv with the outputs, k-induction length 2, smtbmc yices (148 s)
   PASS 30_scan_gate_select PROVED: equiv_make, equiv_simple, equiv_status -assert (0 s)
   PASS 96_peak_bank_enable (difference expected) DIFFERS: bmc3 finds the outputs different in frame 1 (0 s)
   PASS 31_slot_reference_wrong (false invariant expected) INVARIANT FALSE: the base case fails from reset (6 s)

The proof of mutant 90 takes every reset as held for two cycles or more. With a reset of one cycle, which only the reset ports in test mode can give, it was not proved, and signoff/pending lists that case under prove-mutants.
