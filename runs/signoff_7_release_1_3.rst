==============================================
Sign-off runs s16 and s17: release 1.3
==============================================

1. Run s16
==========

Run s16 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit a1cc416 with an empty build folder, from 04:32 to 06:10 UTC on 2026-12-23 (1 hour 38 minutes). It rebuilt the revision 2 synthesis and route run 7 stage for stage (the same slack after each stage as the working build), built the hand-off views and their test, and passed the own checks. The command failed on one check.

::

   FAIL  gatesim      21 of 22 items passed, 5025 s
           fail final/test=scheduling: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
   SIGNOFF FAIL cse_1_3 (not signed off): 28 passed; failed: gatesim; not applicable: lock, frozen, antenna, levels, record

Run scheduling then held parts alternation_far and stronger_later beside the three parts of release 1.2, 2,490 us of simulated time against 1,241 us. Its gate simulation on the synthesized netlist passed from every start, and on the final netlist, with scan, the clock tree and the repair buffers, none of the four starts ended within the 20 minutes of doubled time-outs. In run s15 the same run of 1.2 had passed there. The two new parts therefore moved to a run of their own, admission_order (1,249 us), which makes twelve runs on revision 2, the most that the command allows, and signoff/cse_1_3.toml triples the time-outs (commit 06b9459). Every other check passed, the six planted faults among them, and the figures below are those of s16.

.. table:: Figures of run s16

   ==================================  ==================================================
   Figure                              Value
   ==================================  ==================================================
   Setup, SS, func                     +53.2 ps, u_peak.absolute[72] to magnitude[45]
   Hold, FF, func and shift            +5.9 ps, at u_sample_buffer.g_bank[3].u_bank.
                                       u_macro/wd_in[0]
   Slack items                         36 of 36
   Equivalence, logic check            6 of 6, 7 of 7 (191 of 23,660 registers' next
                                       states left to 64 random runs of 20,000 cycles)
   Bench                               16 of 16 items, sustained_msps 8.75
   Planted faults                      6 of 6 caught
   Coverage                            98.66% of lines, 96.89% of branches
   Mutants, all and control            27 of 30 (90%), 16 of 20 (80%), survivors 8, 30,
                                       31, 91, 98, 101 and 102
   Static IR drop                      1.44% (VDD), 1.36% (VSS), estimate
   Power, run test=workload, TT        88.72 mW, estimate
   DRC                                 0 in the judged rules, 55,084 stock markers in 16
                                       rules, 108 of 539 windows
   Hand-off views rebuilt              6 of 6
   ==================================  ==================================================

Survivor 31 of the all-module draw is the reset write of slot reference 0 in the scheduler. It survives in the revision 1 draw since release 1.0, and the project's unit proof showed it equivalent on 1.2. The revision 2 draw of run s15 listed no survivor in the scheduler, and the draw changes with the RTL.

2. Run pm12
===========

Run pm12 is ``make prove-mutants`` on a clean checkout of e48c94f. Seven of its eight results passed as before. The proof of survivor 31 with its invariant did not end at k-induction length 2 within the 1,200 s limit on the scheduler of 1.3, which holds the turn list, and bounded model checking found no difference to frame 11, so the result is undecided.

::

   FAIL 31_slot_reference_reset UNDECIDED: bmc3 clean to frame 11

Run pm12b gave the same proof 5,400 s on a clean checkout of 06b9459, whose scheduler is that of e48c94f, and a second copy the same time with the invariant proved by abc pdr in place of yices. Neither ended: yices passed the base case and did not finish the induction step, and pdr returned no status.

::

   prove_mutant 31_slot_reference_reset: invariant not proved at length 2 (5402 s)
   prove_mutant 31_slot_reference_reset: bmc3 clean to frame 11 (120 s)
   prove_mutant 31_slot_reference_reset: UNDECIDED: bmc3 clean to frame 11

Two more tries at length 1, with Yices and with z3, failed their induction steps within 30 s on the equality of the queue registers. A failed step shows no difference between the copies, but it proves nothing either. The same proof at length 2 with z3 did not end in 3,600 s either. The result of survivor 31 stays undecided, and signoff/pending lists it.

3. Run s17
==========

Run s17 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 06b9459 with an empty build folder, from 06:21 to 08:10 UTC on 2026-12-23 (1 hour 49 minutes), while CI and the two proofs of run pm12b shared the machine. It rebuilt the revision 2 synthesis and route run 7 with the same slack after each stage as the working build (+47.1 ps setup and +6.7 ps hold on the layout tool's extraction after the release change file), built the hand-off views and passed their test (66 figures within 2.0 ps of the working constraints) and the own checks. The command gave SIGNOFF PASS and wrote the 14 recorded figures of cse_1_3 to runs/signoff.csv.

::

   PASS  bench        17 of 17 items passed, 136 s
   PASS  gatesim      24 of 24 items passed, 5593 s
   PASS  faults       6 of 6 items passed, 221 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cse_1_3: 29 passed; not applicable: lock, frozen, antenna, levels, record

The lock check was not applicable because the clean checkout had no locked limits beside it, and ``signoff lock`` in the project's working tree gave LOCK PASS (0 of 1 locked files missing or changed). Nothing is frozen in this configuration, the kit has no antenna rules and the block holds no hardened macro, so frozen, antenna and levels had nothing to judge.

.. table:: Figures of run s17

   ==================================  ==================================================
   Figure                              Value
   ==================================  ==================================================
   Setup, SS, func                     +53.2 ps, u_peak.absolute[72] to magnitude[45]
   Hold, FF, func and shift            +5.9 ps, u_ingress.write_data[0] to
                                       u_sample_buffer.g_bank[3].u_bank.u_macro/wd_in[0]
   Slack items                         36 of 36
   Equivalence with the synthesis      6 of 6 (23,659 of 23,659 registers' next states)
   Logic check against the RTL         7 of 7 (191 of 72,055 compare points left to 64
                                       random runs of 20,000 cycles)
   Bench                               17 of 17 items, twelve runs, 136 s, sustained_msps
                                       8.75
   Gate simulation                     24 of 24 (twelve runs on the synthesized and the
                                       final netlist, from three random starts and all
                                       ones)
   Planted faults                      6 of 6 caught; turn_yield and admission_wait by
                                       run admission_order
   Coverage                            98.66% of lines (3,971 of 4,025), 96.89% of
                                       branches (1,930 of 1,992)
   Mutants, all and control            27 of 30 (90%), 16 of 20 (80%), survivors 8, 30,
                                       31, 91, 98, 101 and 102
   Static IR drop                      1.44% (VDD), 1.36% (VSS), estimate
   Power, run test=workload, TT        88.72 mW, estimate
   DRC                                 0 in the judged rules, 55,084 stock markers in 16
                                       rules, 108 of 539 windows
   LVS                                 7 of 7
   Hand-off views rebuilt              6 of 6
   Synthesized standard cells          101,815, the command's count
   ==================================  ==================================================

The gate simulation of run admission_order passed on the final netlist from every start, and so did run scheduling, now with its three parts of 1.2 again. The bench took 136 s here against 73 s in run s15, with the machine shared.

4. Run s18
==========

Run s18 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 2bf818f, which holds the record of run s17, with an empty build folder, from 08:15 to 09:55 UTC on 2026-12-23 (1 hour 40 minutes), while CI shared the machine for its first 12 minutes. It rebuilt the synthesis, route run 7 and the hand-off views with the same slack after each stage as s17, passed the hand-off test and the own checks, and the command gave SIGNOFF PASS with the release bars.

::

   PASS  bench        17 of 17 items passed, 120 s
   PASS  gatesim      24 of 24 items passed, 5061 s
   PASS  faults       6 of 6 items passed, 250 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cse_1_3: 30 passed; not applicable: lock, frozen, antenna, levels

Its figures equal those of s17: setup +53.2 ps at SS, hold +5.9 ps at FF in both modes, 36 of 36 slack items, coverage 98.66% of lines and 96.89% of branches, mutants 27 of 30 and 16 of 20 with the same survivors. The bench runs took 76 s in all.
