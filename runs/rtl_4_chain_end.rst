==============================================================
RTL run 4: the chain's true end and the empty choice
==============================================================

1. Faults
=========

Release 1.4 bounded the turn list's yield by a chain end of c + 900 samples after the admitted end sample c (CHAIN_SPAN 900, YIELD_REACH 650). The chain ends later. The symbol 3 load waits for the broadcast-channel unit's symbol 1 step, which takes 10,266 + 108 i_SSB half cycles, so it starts by c + 844.0 rather than at the write of c + 822, and the time after symbol_ready of symbol 3 is up to 3,531 half cycles with the scheduler's answer to block_valid and its next age comparison, not about 3,000. Two overlapping cells whose blocks ended 651 to about 668 samples apart were then not served in turn, because the chain refused the later block and the earlier candidate did not yield to a timing more than 650 samples after it.

A choice that started in the quarter cycle in which the only waiting candidate expired scanned an empty queue, and ADMIT_CHECK still acted on best_index. The drop register was loaded again with the expired entry, so its drop report left the port twice and ADMIT_COUNT counted it twice.

2. Chain End
============

The worst case was added up from the unit figures and the RTL, and measured on scratch copies of the tests that are not part of the repository. The table gives the steps at 7.68 Msps in half cycles from the write of c (Chain Unit Specification, section 5.3).

.. table:: Worst case of the chain's end

   ===============================================  ===========  ==============================================
   Step                                             Half cycles  Source
   ===============================================  ===========  ==============================================
   write of c to sss_done                           48,433       548 sample periods and 8,297 (section 5.2)
   symbol 1 load and transform                      2,361        chain unit test
   broadcast-channel symbol 1 step, i_SSB 7         11,022       broadcast-channel unit test, all i_SSB
   symbol 3 load and transform                      2,361        chain unit test
   symbol_ready 3 to block_valid                    3            RTL
   block_valid to combine_valid                     314          RTL, a 96-word lookup and two ring accesses
   combine_valid to pbch_done, i_SSB 7, correct     3,187        broadcast-channel unit test
   to chain_done, the idle state, the age check     27           RTL
   total                                            67,708       c + 924.5 at 7.68 Msps
   ===============================================  ===========  ==============================================

At one sample every 128 core cycles the same steps end at c + 978.8, since only the wait for sample c + 548 scales with the rate. The end holds while no block waits for a free LLR slot, no combine waits behind a send of its slot and the report port takes the cell and measurement reports before pbch_done.

A scratch copy of the top-level testbench with a monitor of the scheduler, run on the RTL of release 1.4 with seeds 1 to 5, measured the next age comparison after each admission. The figures below are the ranges over every run with a case, without run workload, whose held report port kept the chain to c + 1,673.

.. table:: Measured chain end after the end sample

   ==========================  ==============  ==============  ==============
   Rate                        block_valid     pbch_done       age check
   ==========================  ==============  ==============  ==============
   7.68 Msps, 180 admissions   c + 865 to 873  c + 901 to 914  c + 901 to 915
   128 core cycles per sample  c + 911 to 920  c + 952 to 967  c + 952 to 968
   ==========================  ==============  ==============  ==============

The cases reach block index 5 at most. A second scratch copy, with cell 599 653 samples before cell 400, read the chain free at c + 901 to 917 for block indices 0 to 7, about two samples more for each index and up to one sample more in the first burst, whose search reads the whole cell list.

3. Mend
=======

CHAIN_SPAN is 925 in rtl/cse_scheduler.v and model/cse_model/scheduler.py, so YIELD_REACH is 925 - 256 - 1 + 7 = 675. A cell 700 samples before an overlapping pair still never yields, since the bound would have to reach 693 for a pair that moves by 7 samples. check_drop, admit_remove and yield_now now require best_valid, and a choice whose scan found no candidate returns to idle. The registers are unchanged. The revision 2 patch carries the scheduler unchanged. Synthesis of revision 2 gave 101,533 cells and 23,512 registers, against 101,705 and 23,512 for release 1.4.

The specifications now give the true end: chain section 5.3 the steps and their conditions, broadcast-channel section 8 the times by i_SSB, control 2.5 the bound, and interface 7.3 the rule, the rate of 7.68 Msps for which it holds, and what faster input does.

4. Faster Input
===============

The bound covers 7.68 Msps and slower input. At one sample every 128 core cycles a scratch run of cells 599 (0 dB) and 400 (-2.5 dB), five bursts of 1,925 samples, seeds 1 to 5, gave the results below. A bound long enough for that rate would reach 729 samples and make a cell 700 samples before an overlapping pair yield at 7.68 Msps, where its chain refuses neither.

.. table:: Pair of cells at one sample every 128 core cycles

   ===========  ==================================================  =========================
   Distance     Result                                              At 7.68 Msps
   ===========  ==================================================  =========================
   660          alternate, 599 yields in bursts 1 and 3             both served in every burst
   690          599 in every burst, 400 dropped with reason 0       both served in every burst
   699          400 dropped in burst 0 only                         both served in every burst
   700, 715     both served in every burst                          both served in every burst
   ===========  ==================================================  =========================

5. Tests
========

The broadcast-channel unit test gained seven blocks, so that every i_SSB from 0 to 7 occurs. It prints both times by i_SSB and checks them against 11,022 and 3,185 half cycles. With limits of 11,000 and 3,100 both checks fail. 34 pass.

The model tests gained distances of 651, 656 and 661 in test_moving_blocks_alternate and test_blocks_within_the_chain_never_lose_two_bursts (pairs 645 to 661 samples apart, chains of 901, 910 and 918 samples, blocks moving by 0 to 2 samples). With CHAIN_SPAN 900, 28 of them fail. All 211 model tests pass.

The bench gained part yield_reach in run ring_access and part drop_once in run ring_forward (Cell Search Engine Verification, section 10). On the scheduler of release 1.4 they fail with these lines, in both revisions.

::

   ERROR cell 400 served in neither burst 1 nor burst 2 (ends 1082 and 3003)
   ERROR drop_once: drop report 3435707e50000000 (end 1077, hypothesis 7, reason 0) sent twice, as reports 3 and 4

With the mend all 11 runs of revision 1 and 12 of revision 2 pass. The sign-off configuration of release 1.5 plants yield_short (CHAIN_SPAN 900) and stale_choice (no best_valid), which fail runs ring_access and ring_forward with the same lines.

6. Not Checked
==============

* Part drop_once hits the expiry's quarter cycle only with its chain timing. With cell 599 in cell list entries 1 to 3 the chain was free 4 to 12 core cycles later and release 1.4 passed it.
* No test waits for a free LLR slot, holds a combine behind a send of its slot or holds the report port while the chain ends near the bound. Each of these adds its wait to the chain's end.
* A candidate about 645 to 675 samples before a listed timing can yield although its chain would not have refused that timing. No test places a candidate in that band.
* Faster input was run for one pair and one burst period. Distances of 676 to 689 and 701 to 714 samples were not run.
* The scratch testbench copies, their monitor and their logs are not part of the repository.
