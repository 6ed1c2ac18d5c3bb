===============================================
Sign-off run 9: release 1.5
===============================================

1. Run s21
==========

Run s21 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit da828b9 with an empty build folder, from 23:15 UTC on 2026-12-25 to 01:44 UTC on 2026-12-26 (2 hours 29 minutes). CI shared the machine for its first 23 minutes and the proofs of run pm14 for the next 23. It rebuilt the revision 2 synthesis and route run 9 with the same slack after each stage as the working build (+97.5 ps setup and +7.8 ps hold on the layout tool's extraction after the final stage, +92.1 ps and +4.3 ps after the release stage), built the hand-off views and passed their test (66 figures within 2.0 ps of the working constraints) and the own checks (clk_core insertion 341.1 ps at SS). The command gave SIGNOFF PASS and wrote the 14 recorded figures of cse_1_5 to runs/signoff.csv.

::

   PASS  bench        17 of 17 items passed, 228 s
   PASS  mutants      2 of 2 items passed, 6808 s
   PASS  gatesim      24 of 24 items passed, 7565 s
   PASS  faults       9 of 9 items passed, 665 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cse_1_5: 29 passed; not applicable: lock, frozen, antenna, levels, record

The lock check was not applicable because the clean checkout had no locked limits beside it, and ``signoff lock`` in the project's working tree gave LOCK PASS (0 of 1 locked files missing or changed). Nothing is frozen in this configuration, the kit has no antenna rules and the block holds no hardened macro, so frozen, antenna and levels had nothing to judge.

.. table:: Figures of run s21

   ==================================  ==================================================
   Figure                              Value
   ==================================  ==================================================
   Setup, SS, func                     +99.8 ps, u_correlator.replica_a[8] to
                                       u_correlator.job_operands[15]
   Hold, FF, func                      +8.0 ps, u_correlator.delay_row[72] to
                                       u_correlator.g_delay[72].row_word[24] (scan input)
   Hold, FF, shift                     +5.4 ps, scan_in[15] to
                                       u_ring_node.ring_out_data[1] (scan input)
   Slack items                         36 of 36
   Equivalence with the synthesis      6 of 6 (23,515 of 23,515 registers' next states)
   Logic check against the RTL         7 of 7 (191 of 71,623 compare points left to 64
                                       random runs of 20,000 cycles)
   Bench                               17 of 17 items, twelve runs, 150 s, sustained_msps
                                       8.75
   Gate simulation                     24 of 24 (twelve runs on the synthesized and the
                                       final netlist, from three random starts and all
                                       ones)
   Planted faults                      9 of 9 caught; yield_short and replica_stall by
                                       run ring_access, stale_choice by run
                                       ring_forward
   Coverage                            98.66% of lines (3,961 of 4,015), 96.93% of
                                       branches (1,924 of 1,985)
   Mutants, all and control            27 of 30 (90%), 16 of 20 (80%), survivors 8, 30,
                                       31, 91, 98, 101 and 102
   Static IR drop                      1.49% (VDD), 1.44% (VSS), estimate
   Power, run test=workload, TT        88.32 mW, estimate
   DRC                                 0 in the judged rules, 54,405 stock markers in 15
                                       rules, 108 of 539 windows
   LVS                                 7 of 7
   Hand-off views rebuilt              6 of 6
   Synthesized standard cells          101,520, the command's count
   ==================================  ==================================================

The gate simulation passed on the final netlist from every start for runs ring_access (954 us simulated) and ring_forward (295 us), which hold the new parts. Each start of run ring_access took 33 to 36 minutes there and of run fairness 38 to 52 minutes. The gate simulation took 7,565 s against 6,539 s in run s19.

2. Run pm14
===========

Run pm14 is ``make -j 3 prove-mutants`` on a working tree of commit da828b9, from 23:38 UTC on 2026-12-25 to 00:01 UTC on 2026-12-26. Survivors 8, 30, 90 (resets of two cycles or more), 97 and 101 were proved again, the known difference of 96 and the false invariant of 31 were reported as they must be, and survivor 31 stayed undecided.

::

   FAIL 31_slot_reference_reset UNDECIDED: bmc3 clean to frame 12
   PASS 97_pbch_product_load PROVED: invariant 97_pbch_product_load.sv with the outputs, k-induction length 2, smtbmc yices (819 s)

The proof of survivor 31 with its invariant did not end at k-induction length 2 within 1,200 s on the scheduler of 1.5. signoff/pending keeps its row.

3. Run s22, Stopped
===================

Run s22 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit dcca6fd, which holds the record of s21, with an empty build folder, from 01:51 UTC on 2026-12-26, while CI shared the machine for its first 38 minutes. It rebuilt route run 9 with the same slack after each stage as s21, passed the hand-off test and the own checks, and the command had passed 25 checks (rebuilt, bench, slack, equiv, rtl, drc, lvs and the rest) with lock, frozen and antenna not applicable, when it was stopped at 03:54 UTC without a verdict. The gate simulation of the final netlist had not yet started run ring_access, and mutants, faults, goals and the record check had not ended, so the run could not end before the release had to be handed over. It gives no sign-off, and the record of s21 has not been compared with a second run.

4. Not Checked
==============

* The hold slack in mode shift at FF is +5.4 ps, 0.4 ps above the 5 ps that the project keeps as its hold target, at the scan input of a ring node register fed from scan_in[15].
