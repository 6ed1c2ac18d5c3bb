==================================================
RTL run 1: five faults at the ports of release 1.1
==================================================

1. Faults
=========

Five legal inputs gave outcomes that the Cell Search Engine Interface and the unit specifications exclude, in both revisions of the register map and in releases 1.0, 1.0.1 and 1.1. The table gives each input, the outcome on the RTL of commit 3a5e0dd and its cause.

.. table:: Faults of 3a5e0dd

   ====================  ============================================  ==============================================
   Fault                 Input and outcome                             Cause
   ====================  ============================================  ==============================================
   Alternation with an   cells 400 and 599 (N_ID2 1 and 2), blocks     admit_start needed only an idle chain, so the
   idle chain            5 samples apart in every burst: 400 served    candidate that left its hold first was
                         in every burst, 599 dropped late (drop        admitted alone, and the service record never
                         report 0x31AEA09AE0000000)                    saw the two together
   Fifth-cell eviction   five cells in one burst, then a second        slot_evict held in every cycle of the slot
                         block of cell 753: all four filling slots     decision without a free slot, and a closed
                         sent at the fifth cell, 753's burst split     slot takes about 276 half cycles to free
                         over two slots
   Hold length           candidate in window e, another of the same    hold_active compared the newest sample index,
                         sequence in window e + PEAK_HOLD + 1 above    two registers late, so the thresholds that the
                         THRESHOLD: no candidate                       peak unit took for window n were formed at n - 1
   Replica read under    samples every 128 core cycles or faster:      ring_serve took the memory only in a cycle
   fast input            a ring read performed only when the stream    without issue_valid, which group A never gives
                         stopped (51,233 cycles after 400 samples),    then
                         every other access not ready meanwhile
   Short core reset      a ring write accepted at byte 12, then a      the request passed the synchronizer after the
   after a write         core reset of 4 to 11 cycles: about a         release, when waiting_low had already been
                         quarter of the writes performed after it      cleared by the still-low request
   ====================  ============================================  ==============================================

2. Mends
========

Admission: a candidate that enters the queue marks the other primary sequences whose holds have a candidate at that moment, a mark clears when that hold releases its candidate, and admission waits while any mark is set, unless a waiting candidate is 224 samples old (WAIT_LIMIT). The marks are taken at insertion, at most 20 core cycles after the newest sample's write and before that window's peak can be held, so the model at sample level and the RTL decide alike. Two blocks d samples apart meet when d is at most PEAK_HOLD + 4 and at most 219 - PEAK_HOLD, 12 samples at PEAK_HOLD 8. A first rule, a wait while any other sequence held a candidate, was dropped because a peak that arrived during the lookups made the RTL wait where the model did not.

Eviction: slot_evict also needs that no slot is closed or sending. The model evicted once per decision already, but also while a slot was on its way out, and follows the same rule now.

Hold length: the peak unit copies the array's next window end at each quarter edge (window_next_end), and the scheduler forms the thresholds from it. The array names the next window at least 127 core cycles before it ends, and the new thresholds reach the peak unit 9 to 12 cycles after the name moves on, so every window is drained with its own thresholds however late it ends. An assertion in a scratch copy of the RTL compared the thresholds taken at about 22,000 drain starts of 12 bench runs, the workload at 8.75 Msps and a stream at 128-cycle spacing among them, with no mismatch.

Replica read: the read is served in a cycle without an array read or in the cycle in which group A reads the requested word, whose data it takes. A new flop forms the match from the sweep's tap one cycle ahead. Group A reads every word once in 256 steps, so the read is performed within 256 core cycles of reaching the array. A refused replica write needs no memory cycle and is answered at once.

Short reset: waiting_low is set while reset is high or engine_ready is low. engine_ready stays low for at least the 1,024 cycles of the measurement clear, and the ring node lowers a request within three ring cycles of seeing it low.

The table gives what the mends added, from a synthesis of the whole block against that of 3a5e0dd. The cell counts of the units move by a few hundred cells between syntheses with no change, so only the registers are exact.

.. table:: Cost of the mends

   =================  =========  ================================================
   Unit               Registers  Logic
   =================  =========  ================================================
   Scheduler          +16        3 marks, 1 wait flop, 12 window-end registers,
                                 8 compares with a constant on the entry ages
   Peak unit          +12        window end copy
   Correlator         +1         match flop and about 15 gates
   Register block     0          one gate
   Block              +29        100,988 standard cells after synthesis, against
                                 100,776
   =================  =========  ================================================

3. Tests
========

Each fault has a part in the testbench and a unit test, written from the documents, and each fails on the RTL of 3a5e0dd. The lines below are those of the bench on that RTL, revision 1.

::

   BENCH FAIL alternation: burst 2 served cell 400 (end 1283), expected cell 599 (end 1288) (11 errors)
   BENCH FAIL slot_eviction: 4 LLR slots sent before the burst end (cell 581 slot 0 blocks 1, cell 753 slot 1
     blocks 1, cell 529 slot 2 blocks 1, cell 676 slot 3 blocks 1), expected only cell 581's slot of one block (6 errors)
   BENCH FAIL peak_hold: no candidate in window 296, PEAK_HOLD + 1 after the candidate of its sequence in window 283 (7 errors)
   BENCH FAIL replica_read: 128-cycle spacing: replica read collected 5399 core cycles after it was accepted, bound 796 (5 errors)
   BENCH FAIL short_reset: core reset from cycle 0 to 4 after byte 12 of a write of THRESHOLD: it reads
     0x0000000000001234, STATUS 0x0000000000000001 (30 errors)

The sign-off command allows twelve bench runs, so the five parts stand in two runs, scheduling and ring_access, each part starting from a core reset with its own case. On the mended RTL both runs pass in both revisions, cells 400, 599 and 400 are served in turn, one slot of one block is sent early, replica reads are collected in 540 core cycles against the bound of 796, and none of 96 cut writes is performed.

.. table:: Unit tests of the mends

   ==================  ====================================  ==================================  ===================
   Unit test           Scenario                              Earlier RTL                         Mended RTL
   ==================  ====================================  ==================================  ===================
   control             alternation (ends 425 and 430)        400 admitted in burst 2             400, 599, 400
   control             eviction                              four slots sent at cell 83          one slot sent
   control             eviction_phase (frame phase, a slot   both known slots evicted            no eviction
                       held in sending)
   control             threshold (PEAK_HOLD 12, and 2 with   no candidate in window 644          candidates at
                       windows 3 samples late)                                                   e + PEAK_HOLD + 1
   control             short_resets (56 writes)              43 performed after the reset        none performed
   array               replica (reads at 128 and 4 cycles)   38,660 cycles, 11 failures          248 cycles at most
   model               tests/model/test_scheduler.py         7 of 9 fail                         9 of 9 pass
   ==================  ====================================  ==================================  ===================

signoff/cse_1_2.toml plants each fault again from tests/faults/ and requires its bench run to fail. ``signoff run signoff/cse_1_2.toml --only faults`` caught 5 of 5 in 279 s. The six committed cases written by the mended model are byte for byte the earlier ones. In the fairness case cell 400 now waits 5 samples for its neighbour, with the same outcome.

4. Not Checked
==============

* Case 1 with the positions swapped (599 ending first) is not run. The bench checks alternation at PEAK_HOLD 8 only, and the unit test the meeting limit at two settings.
* Case 2 with a frame phase is checked by the control unit test only, not by the bench.
* Replica reads are bounded at 128-cycle spacing and in overload. At 7.68 Msps with the search running they are only printed.
* Short resets are tried on ring writes only, not on reads.
* The replica read's bound of 256 cycles rests on the RTL. The longest wait seen was 248 cycles.
* The RTL and the model agree sample for sample at 7.68 Msps with windows on time. When a candidate's insertion is held behind an admission choice, the RTL can mark the newest window's hold, which the model does not. The chain is busy at that time, so no outcome differs, but no test reaches it.
