===============================================
Sign-off run 8: release 1.4
===============================================

1. Run s19
==========

Run s19 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit f06e23c with an empty build folder, from 16:23 to 18:30 UTC on 2026-12-23 (2 hours 7 minutes), while the proofs of run pm13 shared the machine for its first 17 minutes. It rebuilt the revision 2 synthesis and route run 8 with the same slack after each stage as the working build (+97.4 ps setup and +7.3 ps hold on the layout tool's extraction after the final stage), built the hand-off views and passed their test (66 figures within 2.0 ps of the working constraints) and the own checks. The command gave SIGNOFF PASS and wrote the 14 recorded figures of cse_1_4 to runs/signoff.csv (commit c534075).

::

   PASS  bench        17 of 17 items passed, 151 s
   PASS  mutants      2 of 2 items passed, 6023 s
   PASS  gatesim      24 of 24 items passed, 6539 s
   PASS  faults       7 of 7 items passed, 518 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cse_1_4: 29 passed; not applicable: lock, frozen, antenna, levels, record

The lock check was not applicable because the clean checkout had no locked limits beside it, and ``signoff lock`` in the project's working tree gave LOCK PASS (0 of 1 locked files missing or changed). Nothing is frozen in this configuration, the kit has no antenna rules and the block holds no hardened macro, so frozen, antenna and levels had nothing to judge.

.. table:: Figures of run s19

   ==================================  ==================================================
   Figure                              Value
   ==================================  ==================================================
   Setup, SS, func                     +101.4 ps, u_correlator.job_group to
                                       u_estimator.partial_shift[2]
   Hold, FF, func and shift            +7.6 ps, u_ingress.write_data[32] to
                                       u_sample_buffer.g_bank[2].u_bank.u_macro/wd_in[32]
   Slack items                         36 of 36
   Equivalence with the synthesis      6 of 6 (23,515 of 23,515 registers' next states)
   Logic check against the RTL         7 of 7 (192 of 71,623 compare points left to 64
                                       random runs of 20,000 cycles)
   Bench                               17 of 17 items, twelve runs, 102 s, sustained_msps
                                       8.75
   Gate simulation                     24 of 24 (twelve runs on the synthesized and the
                                       final netlist, from three random starts and all
                                       ones)
   Planted faults                      7 of 7 caught; yield_far by run admission,
                                       turn_yield and admission_wait by run
                                       admission_order
   Coverage                            98.66% of lines (3,961 of 4,015), 96.93% of
                                       branches (1,924 of 1,985)
   Mutants, all and control            27 of 30 (90%), 16 of 20 (80%), survivors 8, 30,
                                       31, 91, 98, 101 and 102
   Static IR drop                      1.49% (VDD), 1.44% (VSS), estimate
   Power, run test=workload, TT        88.94 mW, estimate
   DRC                                 0 in the judged rules, 54,221 stock markers in 14
                                       rules, 108 of 539 windows
   LVS                                 7 of 7
   Hand-off views rebuilt              6 of 6
   Synthesized standard cells          101,692, the command's count
   ==================================  ==================================================

The gate simulation passed on the final netlist from every start for runs fairness (1,218 us simulated) and admission (1,099 us), which hold the new parts. The gate simulation took 6,539 s against 5,593 s in run s17.

2. Run pm13
===========

Run pm13 is ``make -k -j 4 prove-mutants`` on a working tree of commit 466f147, from 16:18 to 16:40 UTC. Survivors 8, 30, 90 (resets of two cycles or more), 97 and 101 were proved again, the known difference of 96 and the false invariant of 31 were reported as they must be, and survivor 31 stayed undecided.

::

   FAIL 31_slot_reference_reset UNDECIDED: bmc3 clean to frame 15
   PASS 97_pbch_product_load PROVED: invariant 97_pbch_product_load.sv with the outputs, k-induction length 2, smtbmc yices (511 s)

The proof of survivor 31 with its invariant did not end at k-induction length 2 within 1,200 s on the scheduler of 1.4, which has 144 registers fewer than that of 1.3. signoff/pending keeps its row.

3. Run s20
==========

Run s20 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit c534075, which holds the record of run s19, with an empty build folder, from 18:32 to 20:43 UTC on 2026-12-23 (2 hours 10 minutes), while CI shared the machine for its first 22 minutes. It rebuilt the synthesis, route run 8 and the hand-off views with the same slack after each stage as s19, passed the hand-off test and the own checks, and the command gave SIGNOFF PASS with the release bars and the same figures.

::

   PASS  bench        17 of 17 items passed, 224 s
   PASS  gatesim      24 of 24 items passed, 6256 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cse_1_4: 30 passed; not applicable: lock, frozen, antenna, levels

4. Not Checked
==============

* The delivered shift-mode constraints give a setup slack at SS of 5,739.86 ps, and the command 5,738.3 ps. The difference of 1.6 ps was not traced.
* Survivor 31's proof was not given more time than 1,200 s or another engine on this release.
