=====================================
Cell Search Engine Verification
=====================================

The engine is verified at its ports by one self-checking testbench, ``cse_tb`` (tb/cse_tb.sv and the files it includes). It was written from the Cell Search Engine Interface document and the unit specifications, not from the RTL. It instantiates ``cse`` once, as ``dut``, and drives and reads it only at its ports. Expected results come from the test cases in tests/cases, which the reference model writes in the format of tests/cases/FORMAT.rst. Sign-off builds the testbench in Verilator and runs each entry of the bench list in design.json, with +period_ns added last. A run ends with the line BENCH PASS, or with BENCH FAIL and its first failed check. A run of several parts (section 2.1) also prints a BENCH FAIL line for each part that fails, and its last line names the failed parts.

1 Testbench
===========

1.1 Parts
---------

The testbench has these parts.

.. table:: Testbench parts

   ==================  =================  ==================================================================
   Part                File               Function
   ==================  =================  ==================================================================
   clocks, watchdog    cse_tb.sv          clk_core from +period_ns (0.8889 ns nominal) on the 1 ps grid and
                                          clk_ring at 10 ns, starting 2.3 ns late. While a run loads its
                                          settings, reads counters after a stream or reads candidate
                                          records, clk_ring runs at 2.5 ns.
                                          scan_en and scan_in are held low, and test_mode and clk_scan
                                          too but in run test_mode. Each run, and each part of a run,
                                          has a limit on its simulated time.
   resets              cse_tb_ports.svh   rst_core_n and rst_ring_n, each asserted and released alone. A
                                          core reset is released in a core cycle that is a multiple of four.
   sample driver       cse_tb_ports.svh   lines of samples.hex at a rate in Msps at the core period, with
                                          the spacing in 1/65,536 core cycles and at least four cycles
                                          between samples. A stream can start in a given cycle and pause
                                          at a given count.
   report monitor      cse_tb_ports.svh   report_ready random (75% high), or held low in run workload
                                          (2.8). Every transfer is recorded and checked.
   LLR monitor         cse_tb_ports.svh   llr_ready random (70% high), beats gathered into 55-beat slots
   ring host           cse_tb_ring.svh    frames with hop counts, commands and tags. Writes and reads are
                                          sent again while answered not ready, polls are repeated until
                                          data is valid, and frames for other nodes go between polls. Every
                                          returned frame is checked.
   case reader         cse_tb_case.svh    samples.hex, setup.txt or setup_phase.txt, and expected.txt
   scoreboards         cse_tb_case.svh    reports, LLR slots and counters against expected.txt
   runs                cse_tb_runs.svh    the first eight runs of section 2.1
   rule runs           cse_tb_rules.svh   runs scheduling and ring_access, and the start and verdict of
                                          each of their parts
   ==================  =================  ==================================================================

Bench actions happen at falling clock edges, so that inputs are stable at the design's rising edges and outputs are read after they have settled. Before a case's setup the bench writes zero to the 32 tracked cell list entries, because they keep their contents over a core reset and are unknown at power-on.

The ring crossing is a request and acknowledge handshake whose outcome does not depend on the ratio of clk_ring to clk_quarter, so the settings (263 writes a case) and the counter reads after a stream are made at 2.5 ns to keep the runs short. A run with a case clears the cell list and writes the settings while the first samples of its stream go in, and the write of CONTROL must come before sample 200. A search enabled before sample 255 starts on the window that ends there (Array Unit Specification, section 4.6), as one enabled before sample 0 does, so the case's facts still hold. Every ring reset, the ring forwarding checks and the other traffic during the streams use 10 ns.

1.2 Port Checks
---------------

These checks are made in every run. They start in the 16th core cycle of the power-on reset, so that no output is judged before the reset has acted.

.. table:: Port checks

   =================  ==============================================================================
   Port               Check
   =================  ==============================================================================
   reports            A word offered is held unchanged until a cycle with report_ready high.
                      report_valid is low from the fifth core cycle of a core reset until a sample has
                      gone in with the engine known to be ready.
   LLR beats          The same rules hold for llr_data and llr_valid. A slot cut by a core reset is
                      dropped.
   report words       The type is 1, 2 or 3, identities are at most 1007 and hypotheses at most 14. A
                      drop reason is 0 to 2, with bits 25:0 zero. A measurement report follows a cell
                      report of the same block index. An entry's block count is 1 in its first report
                      after a core reset and grows by one in each later one, and its sums never fall.
   LLR headers        Bits 127:35 are zero, and a slot holds at least one burst and one block, or one
                      burst with frame 0 when the frame number is not known.
   ring frames        Every frame leaves whole (13 bytes) after the same number of ring cycles, with
                      byte 0 less one. A frame for another node is otherwise unchanged. A frame for
                      this node keeps its command, its tag (write and read) and its address, and
                      carries a status that its command allows. The node starts no frame, and
                      ring_out_frame is low from the third ring cycle of a ring reset, or from the
                      first in test mode.
   read data          A poll returns the tag of the read whose data it carries.
   scan outputs       scan_out is zero while test_mode is low. In test mode the netlist's scan_out
                      carries the chain ends, so it is not judged there.
   =================  ==============================================================================

1.3 Expected Results
--------------------

Every line of a case's expected.txt is judged as this table gives. All reports and slots of the run are judged, including those made before a reset. In a run of several parts, each part judges only the reports and slots taken since it started.

.. table:: Use of expected.txt

   =========================  ========================================================================
   Keyword                    Judged as
   =========================  ========================================================================
   cell                       a cell report with that identity, block index, end index and
                              hypothesis, and its offset field within the range
   report_word, slot_data     every report word and every LLR slot (header and 864 LLRs) of the
                              reference model, bit for bit, each met once, and no other report
                              (phase_report_word and phase_slot_data with setup_phase.txt)
   nocell                     no cell report of that identity
   cells, dropreports         the number of cell reports and of drop reports
   dropreport                 a drop report with that end index, hypothesis and reason
   measure                    the block count of the first measurement report of that entry and beam
   codeword, llr_agreement    every slot of a cell with codewords agrees with one of them (with the
                              header's frame when it is known) on at least that share of its signs,
                              and without a frame phase every codeword is met by a slot of one burst
   combined                   with setup_phase.txt, a slot with that header, whose signs agree with
                              the codeword of its frame
   slots                      the number of LLR slots
   window, record             candidate records in run redirect (section 2.4)
   drops                      DROP_COUNT after the stream
   rate_msps                  the rate of the stream
   reset_at, restart          the core reset point and the line sent as sample 0 after it
   =========================  ========================================================================

After every stream SAMPLE_COUNT must equal the samples sent less DROP_COUNT, and STATUS.overrun must be set exactly when DROP_COUNT is not zero. In parts yield_reach and drop_once a codeword need not be met by a slot, because the chain's end decides which blocks are served (section 10).

2 Runs
======

2.1 Run List
------------

The runs are these. Each starts with both resets low from time zero, waits for the engine by reading STATUS (every access is answered not ready until the engine is ready) and checks IDENTITY. The cases place the first block's window end on sample 283, soon after the first window (255), and bring bursts as close together as the chain allows, because each sample costs about 146 core cycles of simulation.

.. table:: Runs

   ===============================  ==============  ==========================================  ===============
   Run                              Case            Drives and checks                           Covers
   ===============================  ==============  ==========================================  ===============
   test=workload                    workload        the case at 7.68 Msps, all its facts, a     real-time input,
                                                    measurement report after every cell         R1, R5, R8,
                                                    report, late drops behind a held report     R13, S1
                                                    port (2.8), then the sustained rate and
                                                    the drop rule (2.2)
   test=reset                       reset           ring resets while the chain runs, a core    R6, R7
                                                    reset in mid-traffic during a write, then
                                                    sample 0 in the first ready cycle (2.3)
   test=admission                   admission,      parts admission (admission at exactly 256   R3,
                                    earlier_cell    samples, and a drop at 257, 2.5) and        interface 7.3
                                                    earlier_cell (867 700 samples before 599
                                                    and 400, served 867 in every burst and
                                                    the pair 400, 599, 400)
   test=combine                     combine         with setup_phase.txt, one slot of two       R4, S5
                                                    bursts that agrees with frame 2's codeword
   test=redirect                    redirect        all facts, one slot for each burst without  R2, R4, R9,
                                                    a frame phase, replica reads and refused    R10
                                                    writes during the search, candidate
                                                    records against the window metrics, and
                                                    the metric of 160 windows (2.4)
   test=fairness                    fairness,       parts fairness (the weaker cell 599, 5      S2,
                                    moving_ends     samples behind 400, must be served in the   interface 7.3
                                                    second burst) and moving_ends (599 and 400
                                                    34 samples apart, both moving by a sample
                                                    between bursts, served 599, 400, 599, 400)
   test=ring_forward                drop_once       parts ring_forward (register reset values   S3, R9,
                                                    and fields, every status of the command     interface 4
                                                    table, FRAME_PHASE, memory windows, a read
                                                    with frames for other nodes right behind
                                                    it, 2.6) and drop_once (599's chain free
                                                    in the quarter cycle in which 400's
                                                    candidate, 653 samples later, expires, and
                                                    one drop report for it)
   test=test_mode                   none            register access on clk_scan alone, and      modes
                                                    both resets straight from their ports
                                                    (2.7)
   test=scheduling                  alternation,    parts alternation (cells 400 and 599, 5     interface 7.2,
                                    slot_eviction,  samples apart with the chain idle, served   7.3, 7.4
                                    peak_hold       400, 599, 400), slot_eviction (a fifth
                                                    cell sends only the oldest slot, and cell
                                                    753's two blocks share one slot) and
                                                    peak_hold (a candidate in window e +
                                                    PEAK_HOLD + 1 after one in window e, and
                                                    its drop report)
   test=admission_order             one case for    parts alternation_far (599 at -2.5 dB and   interface 7.3
                                    each part       400 at 0 dB 34 samples later, served 599,
                                                    400, 599, 400) and stronger_later (400
                                                    and the stronger 599 5 samples later,
                                                    served 599, 400)
   test=ring_access                 yield_reach     parts replica_read (replica reads at        interface 3,
                                                    128-cycle and 4-cycle spacing served        6.2, 7.3, 8
                                                    within one sweep and the ring round trip,
                                                    then STATUS), short_reset (a write cut by
                                                    core resets of 4 to 11 cycles, 0 to 11
                                                    cycles after byte 12, is never performed)
                                                    and yield_reach (400 657, 652 and 659
                                                    samples after 599, whose chain is free 916
                                                    or 917 samples after its block, and
                                                    neither cell unserved in two bursts
                                                    running)
   ===============================  ==============  ==========================================  ===============

Runs admission, fairness, scheduling, admission_order, ring_access and ring_forward are made of parts, one for each rule, which follow one another in the order given. Every part after the first asserts both resets again, clears the reports and slots taken so far and loads its own case, so it starts as a run does from time zero. A part that fails prints BENCH FAIL with its name and its first failed check, and the later parts still run.

The model is bit-accurate, so every run with a case also compares each report word and each LLR slot with the model's, as section 1.3 gives. The agreement and offset checks stay in, because they say what a failure means.

2.2 Sustained Rate and Overrun
------------------------------

After the workload case the run measures the array's rate with the workload's own samples. A segment of 600 samples at 1.3 times 7.68 Msps keeps the four waiting places full, and the array's rate is the samples taken, less the two that wait on average, over the segment's time. Its error is about two samples in 530, or 0.04 Msps. The figure is that rate less 0.01 Msps, and a segment of 400 samples at the figure must drop none. It is printed as FIGURE sustained_msps, and the run fails below 7.68 Msps.

The fast segment is also the overrun test. The array ends at most one window per 128 core cycles, so at least the samples sent less the segment's time over 128 cycles, less six, must be dropped. SAMPLE_COUNT and DROP_COUNT must together grow by the samples sent, STATUS.overrun must be set, and a write of CONTROL with overrun_clear must clear it and leave DROP_COUNT as it was. The flag must stay clear through the segment at the figure.

2.3 Resets
----------

The first core cycle in which a sample is taken after the release of rst_core_n is found in three trials. Each is a core reset followed by samples four core cycles apart, with the search stopped so that none waits, and SAMPLE_COUNT gives the first one taken. The first trial finds it to within four cycles and the other two halve the interval. DROP_COUNT must stay zero.

After a core reset the case is then sent from line 0, and the cell list and the setup are written during its first samples. From line 320 on, while cell 88's block is in the chain, the first ring cycle after the release of rst_ring_n in which a frame is answered is found by trials, and it must be at most the second (interface, section 8). A write that starts one cycle earlier must not be performed and must not leave as a whole frame. A write to measurement word 0xFF is then cut by a ring reset at its bytes 2, 7 and 12 and at ring cycles 14, 16 and 19 from its start. After each reset a read of the word starts in the first cycle and must be answered, and the word must hold its old or its new value. THRESHOLD, PEAK_HOLD, CONTROL and measurement word 0xFE must be unchanged. A read whose data is lost at a ring reset must leave the first poll after it answered no read. The ring resets must end before line reset_at, and cell 88 must have been reported by then, because the core domains run on.

Once line reset_at has been sent, a write of THRESHOLD is sent and rst_core_n falls with its status byte, so that the write is accepted and still crossing. During the reset the samples go on and must be ignored, and a read must be answered not ready. After the release, line restart is sent as sample 0 in the first cycle in which the engine is ready, and THRESHOLD must read its reset value, so the write was not performed after the reset. The settings (without the replica words, which a core reset keeps) are written while the stream runs, and the search is enabled within 200 samples, long before the first window ends on sample 255. Cell 611 then takes the LLR slot that cell 88 filled before the reset, so stale data would change its bit-exact slot.

2.4 Redirection and Window Metrics
----------------------------------

For every listed window the run takes the largest metric among the hypotheses enabled in HYPOTHESIS_MASK (the lowest hypothesis on a tie). In window order, a window is a candidate when that metric exceeds the threshold in force, which is the metric of the last candidate for the PEAK_HOLD windows after it and THRESHOLD otherwise. After the stream the search is stopped and eight zero samples end the window in progress. The write pointer of each candidate bank starts at zero after a reset (Array Unit Specification, section 5.3), so the first 16 words of each bank are read. Every expected candidate must have a record there with its end index, hypothesis and metric, in the bank of its end index's parity, with a group bit equal to that parity and a saturation bit only at metric 65535. A record that carries a listed window's metric and is not an expected candidate fails the run, because the raised threshold did not apply from the next window.

The run then resets the core and sends the first 415 lines again with THRESHOLD and PEAK_HOLD at 0 and SEARCH_WINDOW at 1, so that every window writes a record and none is admitted. HYPOTHESIS_MASK enables each hypothesis alone for eight windows and then all of them for 40, and the stream waits while the mask changes. The 160 records, 80 in each bank, must match the record lines of the case bit for bit at their addresses, and ADMIT_COUNT must stay zero. Each record is read while the stream runs, once the second sample after its window's newest sample has gone in. Word 80 of each bank, after its last record, must read as it did before the stream, because a record written into the other group's bank lands there. This checks every search lane of both groups, the peak unit, the write enable of each bank and address bits 0 to 6 of both banks.

2.5 Admission
-------------

The cell of the case (end sample 283) is released to admission when 256 samples follow it, with the chain free. The stream stops after that sample until ADMIT_COUNT shows the admission, so that the count is exact whatever the choice takes, and the cell must then decode. After a core reset the case is sent again, and the next sample follows the 256th at the shortest spacing of four core cycles, before the scheduler can have made a choice (Control Unit Specification, section 2.5). The candidate then has 257 samples after it and must be dropped with reason 0, never reported as a cell, and counted in ADMIT_COUNT as dropped.

2.6 Ring Forwarding
-------------------

A read of THRESHOLD is followed, one ring cycle apart, by frames for nodes 1, 255 and 2 (the last a read command) and by a poll. The three frames must leave unchanged but for byte 0, and the poll, or a later one, must return the read's tag and data.

2.7 Test Mode
-------------

The run starts in functional mode and sends six samples. Then clk_core and clk_ring stop, test_mode rises, and clk_scan toggles at 10 ns with scan_en low, as in the specification's modes section but with capture. IDENTITY must read correctly over the ring on clk_scan, and THRESHOLD must read back a written value. A ring reset cut into a frame must take ring_out_frame low in the next cycle, and a poll that starts in the first cycle after the release must be answered whole, because in test mode the reset acts straight from its port. A read during a core reset must be answered not ready, and after the release SAMPLE_COUNT must read zero. The run checks no scan output, because the netlist carries the chain ends there in test mode.

2.8 Late Drops Behind a Held Report Port
----------------------------------------

Run workload holds report_ready low from power-on and sends the case again from sample 1,260 on, in the same stream. The stream stops 263 samples after the last block end of the second pass. The two drop reports and the cell report of the first pass fill the report port, so the chain keeps its measurement report and takes no block of the second pass. The three blocks of the second pass (end samples 1,543, 1,643 and 1,693) grow older than 256 samples while they wait. The first to expire fills the drop report register, which cannot empty, so the other two stay in the queue.

The bench then lets exactly one report word through. The chain sends its measurement report and goes idle, and the scheduler makes its admission choice among the two late candidates while the drop report register is still full. Every late candidate must be dropped with reason 0 and reported (Control Unit Specification, sections 2.5 and 2.8), so the scheduler must hold the choice until the register is free. 400 core cycles later report_ready is released. No report may be taken while it is held, and each of the three blocks must then have one drop report with its end index, its hypothesis and reason 0. These reports are set aside, and the facts of the first pass are judged as section 1.3 gives. Run workload therefore no longer takes its reports under a random report_ready, which the other six runs with a case still do.

3 Second Review Cases
=====================

The five cases of the second review of the plan are covered as follows.

.. table:: Second review cases

   =====  ======================================================  ==================================================
   Case   Failing case                                            Covered by
   =====  ======================================================  ==================================================
   S1     groups A and B on one bank for 147 of 256 steps         FIGURE sustained_msps of run workload, and the
          limit the array to about 5.6 Msps                       bank assertions of the RTL in every run
   S2     metric order starves a weaker cell 5 samples after a    run fairness
          stronger one
   S3     a read response meets a frame being forwarded           run ring_forward
   S4     an asynchronous reset near a clk_quarter edge           the structure of the reset synchronizers, which
                                                                  sign-off's crossing check holds. It is not
                                                                  simulated, because every register of the RTL
                                                                  sees a reset on one edge.
   S5     the difference encoder must add the payload             run combine, whose frames 2 and 4 differ in both
          scrambling segments                                     bits of the scrambling segment, against
                                                                  codewords and slots of the full transport chain
   =====  ======================================================  ==================================================

4 Results
=========

4.1 Bench Runs and Time
-----------------------

The sign-off command's bench check builds the testbench in Verilator and runs the list of design.json. For work on one run, ``tests/bench/run_bench.sh test=reset`` builds the testbench with the same simulator options and runs the runs that it is given (all of design.json without arguments), with a log of each in build/bench/logs.

The figures below come from bench checks with four runs side by side on the shared machine (load 11 to 14 on 15 cores). The earlier column is the bench check of ``signoff run signoff/cse.toml --only bench,coverage,mutants -j 4`` on the working tree on commit a9907f3 with the testbench of commit 67f6fe6. The later column is the bench check of the run in section 4.2, on the working tree on commit 67f6fe6 with the held report port of section 2.8. The check records only the total, so the wall time of each run was taken from a separate build with the check's simulator options, also with four runs side by side. Every run passed in all of them.

.. table:: Simulated and wall time of each run

   ===============================  ==========  ==========  ==========  ==========  ==================================
   Run                              Simulated   Simulated   Wall time   Wall time   Note
                                    earlier     later       earlier     later
   ===============================  ==========  ==========  ==========  ==========  ==================================
   test=workload                    279 us      370 us      9.9 s       12.5 s      FIGURE sustained_msps 8.75, second
                                                                                    pass of 697 samples (2.8)
   test=reset                       349 us      349 us      12.5 s      11.3 s      first sample taken 1,038 core
                                                                                    cycles after rst_core_n rises
   test=admission                   250 us      250 us      8.8 s       8.0 s
   test=combine                     289 us      289 us      10.7 s      11.1 s
   test=redirect                    354 us      354 us      13.0 s      14.3 s      18 windows give 4 candidates, 160
                                                                                    window records
   test=fairness                    267 us      267 us      9.3 s       10.4 s
   test=ring_forward                27 us       27 us       0.5 s       0.6 s
   test=test_mode                   17 us       17 us       0.1 s       0.2 s
   total (bench check)              1,832 us    1,923 us    62 s        60 s
   ===============================  ==========  ==========  ==========  ==========  ==================================

A bench check alone (``--only bench``) on the later tree, 2026-12-20, gave 69 s, so the spread of the machine's load is larger than the 3 s that the second pass of run workload adds.

Runs scheduling and ring_access came later. The whole bench was then built with the check's simulator options and its runs were timed one after the other on the shared machine (load about 7 on 15 cores), twice with revision 1 and once with revision 2. Every run passed, and the eight runs of the table above took 25 to 34 s of each total. The figures are given below.

.. table:: Runs scheduling and ring_access, one run after the other

   ===============================  ==========  ==============  ==================================================
   Run                              Simulated   Wall time       Note
   ===============================  ==========  ==============  ==================================================
   test=scheduling                  1,241 us    17.6 to 21.0 s  parts alternation 428 us, slot_eviction 645 us
                                                                and peak_hold 167 us
   test=ring_access                 183 us      1.7 to 3.6 s    parts replica_read 50 us and short_reset 134 us
   ten runs, revision 1             3,347 us    46 and 58 s
   eleven runs, revision 2          3,384 us    48 s            run drop_clear 37 us
   ===============================  ==========  ==============  ==================================================

Parts alternation_far and stronger_later came with release 1.3, with 951 us and 298 us of simulated time. In run scheduling they took it to 2,490 us, and its gate simulation on the final netlist found no verdict within the 20 minutes of sign-off run s16. They therefore form run admission_order (1,249 us), and run scheduling keeps its 1,241 us. On revision 1 the bench has eleven runs, and on revision 2 twelve, the most that the sign-off command allows. Both runs took about 15 s of wall time on the shared machine.

The simulated time of each phase was measured with time stamps on a scratch copy of the testbench of commit 67f6fe6. Samples sent at the case rate of 7.68 Msps took 1,565 us of the 1,832 us, because each costs about 146 core cycles and the runs sent 12,022 of them. The rate measurement of run workload takes about 108 us, the window records' stream of run redirect 52 us, and engine starts, drains, the readiness trials and the two runs without a case the remaining 107 us. The simulator runs at 27 to 33 us of simulated time per second while samples stream and at about 50 us/s while the design idles.

These idle parts were cut before, and every check stays in:

* A run with a case wrote the cell list and its 263 settings (23.5 us) before sending sample 0. It now writes them while the first 181 samples go in, and checks that CONTROL is written before sample 200 (section 1.1). Run reset makes its readiness trials before any setup and loads the replicas during the stream after its core reset.
* Run redirect read its 160 window records (24 us) after the stream. It now reads each while the stream runs, once its window has ended.
* The counter reads after each stream and around the rate segments use the 2.5 ns ring clock.
* The waits for the sample driver wake on its counts, not in every core cycle, and the scan output check formats its message only on a failure.

The cases were then searched for samples that carry no check. Each case but workload, whose samples the rate measurement reuses, was run through the reference model cut short in steps of 10 samples, with the chain timeline 50 samples late as in the generator's margin test, until its reports or slots changed. Admission, fairness and reset can lose only their last 10 samples, and combine and redirect their last 20, 70 samples in all (0.6% of the streamed samples). The last fact of each case ends it: an LLR slot that is sent at a burst boundary, and in case fairness the last block's chain. The first block of every case ends on sample 283, 28 samples after the first window. The cases were not cut, because 70 samples save about 0.3 s and would leave no margin for a slot that the RTL sends a few samples after the model. The generator also draws a scenario's noise over its whole length, so a shorter scenario changes every sample and fact of the case, and a cut must be made after the noise is drawn.

The runs therefore stay over the 40 s that the sign-off command asks for. The streams at the case rate take 85% of the simulated time, and each case sends only the samples that its blocks, bursts and slots need at the rate at which the model's facts hold. Reaching 40 s needs fewer bursts per case or fewer runs with a case.

The design check (``signoff run signoff/cse.toml --only design``, on the later tree, 2026-12-20) passed: 8 runs, no reach inside the design, no DPI and no file write. The bench check found every clock of design.json, clk_scan included, applied by some run. The bench now has ten runs in design.json and eleven in the design file of revision 2, within the twelve that the design check allows.

4.2 Coverage and Mutants
------------------------

The figures of this section come from ``signoff run signoff/cse.toml --only bench,coverage,mutants -j 4`` on the working tree on commit 67f6fe6 with the held report port of section 2.8, run on 2026-12-20.

The bench check passed with 8 of 8 runs in 60 s (FIGURE sustained_msps 8.75). The results of the other two checks are these.

.. table:: Coverage and mutants

   ==========================  =========================  ==================================================
   Figure                      Limit                      Result
   ==========================  =========================  ==================================================
   line coverage               at least 90%               98.3% (3,861 of 3,929)
   branch coverage             at least 90%               96.3% (1,881 of 1,954)
   mutants, all modules        at least 85% of 30         27 of 30 caught (90%), one more proved equivalent
                                                          and one set aside. Survivors 8, 30 and 31.
   mutants, control logic      at least 70% of 20         16 of 20 caught (80%). Survivors 90, 97, 100 and
                                                          101.
   ==========================  =========================  ==================================================

The release run r1 (commit 850124d, whose testbench is the one described here) gave the same figures: 27 of 30 and 16 of 20 with the same survivors, and 98.3% of lines and 96.3% of branches. On release 1.0.1, with the same RTL and testbench, the CI run of commit c6aa665, sign-off runs s8 and s9 (both on the files of commit a672c79) and the release run s10 (commit 89aceeb, both configurations) gave the same figures and survivors. Sign-off run s1 caught 27 of 30 and 14 of 20 with the same draw, and the same command on the working tree on commit a9907f3 caught 27 of 30 and 15 of 20. Mutant 96 is caught by run redirect since then, and mutant 93 by run workload since the held report port. The draw is unchanged, because it depends on the RTL alone. The lines not reached are listed by the coverage check in its uncovered.txt.

The mutant check first runs every bench run on the RTL as its own frontend reads it, with no mutant on. There, at first, run workload reported wrong cell identities and LLR signs, while the same runs passed on the RTL. The cause was one line of the sample buffer that wrote a load-buffer entry through a variable part-select. The frontend writes it back as a part-select with a negative base, which the simulator takes without its offset, so three samples of every four of a symbol load read zero. Commit d8af3cb writes each entry under a decoded enable, and the runs then pass on both readings.

Comparing every report and LLR slot with the model bit for bit caught the mutants in the broadcast-channel combining, its word reads, the difference encoder and the divider. The window records caught a sum and difference select bit of one lane, a prefix adder bit of another, an address bit and the write enable of candidate bank B, and run test_mode caught the core reset bypass and the ring reset bypass.

4.3 Mutant Survivors
--------------------

Each survivor of sign-off run s1 was read in the RTL and answered as the table gives. A mutant marked proved changes no output of its unit from reset on, for every input sequence, and the table gives the reason. Every run of the bench passes with it on, and the command's own proof did not finish within its time on the whole block.

The equivalence tool was tried first on the unit of mutant 8. It takes no RTL as the design under test, and on the synthesized unit its reset mode reported a difference that the unmutated netlist also shows against its own RTL, while its other mode ended inconclusive after 300 s, so open tools stand in for these proofs. Each survivor is checked on its own unit with ``make prove-mutants``, which applies the mutation from its patch in tests/mutants/ to a copy of the RTL and builds a miter of the unit and that copy in Yosys. The SRAM macros are cut out, so both copies read the same free read data, and their enable, write enable, address while enabled and write data while writing are compared in every cycle. Clock gates become register enables and scan_en is held low. Every register starts from a free value that both copies share, reset is asserted in cycle 0 and free after it, and every output is compared from cycle 1 on. A multiplier of the mutant that reads the same operands as its twin in the unit takes the twin's product whenever both operands are equal. This leaves the miter's function as it is, and the solver need not show bit by bit that two equal products are equal. A unit compared with itself from separate start values was proved for the peak detector, the scheduler and the transform, so an output after reset does not depend on the start state there.

A survivor with an invariant in tests/mutants/ is proved with it by k-induction in sby, with the SMT solver Yices. The invariant is a module of assertions over both copies. It lists the registers that the mutation can change, and every other register of the unit is asserted equal to its twin. Its assertions state when each listed register is equal again, and give the facts of the unit's sequencing that the induction step needs, such as the states in which a pass runs. All of them and the output comparison are proved together at length 2, in the base case from reset and in the induction step, and none is assumed. An invariant that is false fails in its base case, so the target also runs a false claim for mutant 31 (slot reference 0 equal in every cycle) and passes only when that claim fails, which it does in cycle 1. The proof of mutant 90 takes every reset as held for two cycles or more, which the reset generator gives in functional mode (specification, section 2.3). With three jobs (``make -j 3``) the target took 13 minutes in run pm10 (clean checkout of commit 89aceeb), most of it in the broadcast-channel proofs, and the times in the table are those of that run. Without an invariant, ABC's bounded model check, ABC's dprove (latch correspondence, induction and property directed reachability) and k-induction in sby decide each miter in turn, each within its time limit. Mutant 96 is run as a known difference and must be found, which it is in cycle 1. A result marked undecided is no proof, and the depth given is only the length of trace that was checked.

.. table:: Survivors of sign-off run s1

   ======  =======  ==============================================  =================================================
   Mutant  Draw     Change                                          Outcome
   ======  =======  ==============================================  =================================================
   8       all      transform datapath enable held high outside     proved by k-induction at length 2 with its
                    reset and taken from the state during it        invariant (15 s). Every register but the datapath
                                                                    and its enable is equal in both copies. In the
                                                                    first stage the operand and twiddle registers are
                                                                    equal again from cycle 3, the products from cycle
                                                                    4 and the butterfly registers from cycle 5, the
                                                                    first bank write. In the later stages all of them
                                                                    are equal.
   30      all      test_mode stuck high at pin A of scan output    proved on the scan output gates, with pin B tied
                    gate 12                                         low as in the RTL until the chains are stitched
                                                                    (Yosys equiv_simple, 16 of 16 output bits, under
                                                                    1 s). It can only show in a netlist.
   31      all      address bit 0 of one reset write of the         proved by k-induction at length 2 with its
                    scheduler's slot reference table                invariant (72 s). The patch inverts the write of
                                                                    entry 0, since the printed name gives no entry.
                                                                    Slot reference 0 is equal in both copies whenever
                                                                    slot 0 is not free, because a slot leaves the
                                                                    free state only by a slot start, which writes its
                                                                    reference.
   90      control  broadcast-channel datapath enable, with state   proved with its invariant by k-induction at
                    WAIT_COMBINE taken as active                    length 2 (411 s), for resets held two cycles or
                                                                    more. The extra clock after a cycle in
                                                                    WAIT_COMBINE loads nothing, because no pass or
                                                                    combining runs, unless a reset starts in that
                                                                    cycle. The mutant then clears the datapath one
                                                                    cycle before the unit, so the copies differ only
                                                                    in the second cycle of the reset. A reset of one
                                                                    cycle there is not covered, and whether the
                                                                    unit's outputs depend on the datapath it leaves
                                                                    is undecided.
   93      control  scheduler's drop check no longer waits for      caught by run workload since the held report
                    the drop report register                        port (section 2.8). The register is still full
                                                                    at the check only while the report pins, the
                                                                    report port's spare register and the
                                                                    scheduler's output register each hold a word
                                                                    and the chain is idle. The workload case gives
                                                                    that with no new case, once the chain has
                                                                    stalled on its last report.
   96      control  write enable of candidate bank B stuck high,    caught by run redirect since the word after the
                    so every record is also written into bank B     last record of each bank is checked (section
                                                                    2.4)
   97      control  broadcast-channel products loaded in every      proved by k-induction at length 2 with its
                    cycle, not only in phases 1 to 4 of a pass      invariant (645 s). product_a is read only in
                                                                    phases 2 to 5 of a pass. phase_step rotates by
                                                                    one in every pass cycle, so the cycle before such
                                                                    a read is in phases 1 to 4, where both copies
                                                                    load it, and the datapath clock runs through
                                                                    every pass.
   100     control  correlator group A never takes the newest       no effect at the ports that the bench can judge.
                    sample from the forwarding path                 The sweep then waits one cycle whenever group A
                                                                    waits for its newest sample, so that window ends
                                                                    one core cycle late. The array still ends one
                                                                    window per 128 cycles, so no sample is dropped
                                                                    and every metric, record, report and slot is
                                                                    unchanged. Only the cycle of a later event can
                                                                    move, and the interface gives no cycle for any
                                                                    output. In runs workload, admission, redirect
                                                                    and fairness with it on and assertions off,
                                                                    every report and slot was the same, and only
                                                                    the cell and measurement reports of run
                                                                    admission came 3 ns later. The array unit test
                                                                    catches it: the RTL assertion on the window end
                                                                    fails in 6 of its 7 cases. The mutant check runs
                                                                    the bench without assertions.
   101     control  broadcast-channel input shift loaded in every   proved by k-induction at length 2 with its
                    cycle of the maximum pass but its last          invariant (148 s). The maximum pass quantizes
                                                                    with a changing shift in the mutant, so its
                                                                    sample, channel, work and product registers
                                                                    differ until the store pass refills them in its
                                                                    second and third slots. The shift is equal again
                                                                    from the store pass on, because the magnitudes do
                                                                    not change in the cycle in which the maximum pass
                                                                    ends.
   ======  =======  ==============================================  =================================================

Mutants 93, 96 and 100 were also applied by hand to scratch copies of the RTL outside the repository on 2026-12-20. With mutant 93 (the term ~drop_valid of the drop check replaced by 1), run workload failed on the held report port: the two candidates dropped at the check each overwrote the waiting drop report, so only the report of end 1,643 came for the three late blocks (section 4.4). With mutant 96, run redirect failed on word 80 of bank 1. With mutant 100, the array unit test (``tests/unit/array/run.sh`` with RTL set to the copy) stopped on the assertion in its cases workload, overload, stopstart, limit, reset and sequences, and passed case fast.

4.4 Checks Seen to Fail
-----------------------

Each scoreboard was seen to fail once on a changed copy of a case, outside the repository. A cell line with its end index one sample late failed run workload, a window metric raised by one failed run redirect, a combined line with five blocks in place of six failed run combine, a drop report with reason 1 in place of 0 failed run admission, and a codeword with its first 160 bits inverted failed the core reset run at an agreement of 0.815. The ring and report port checks failed on a behavioural stand-in of the design that changed one byte of a forwarded frame, and on one that changed a report word before report_ready.

The checks added or changed with the shorter runs were seen to fail on scratch copies outside the repository:

.. table:: New and changed checks against bad inputs

   ================================  =============================================  ========================================
   Check                             Bad input                                      Result
   ================================  =============================================  ========================================
   CONTROL written before sample     limit lowered to 100 samples                   runs workload and admission fail:
   200                                                                              search enabled only after 181 samples
   driver wait, end of stream        time-out of 10 us in run workload              fails: 258 of 1,260 samples in 10 us
   driver wait, pause                time-out of 5 us in run admission              fails: 220 of 540 samples before the
                                                                                    pause in 5 us
   scan_out low in functional mode   RTL copy with both inputs of scan gate 12      runs workload and admission fail:
                                     tied high                                      scan_out 0x1000 with test_mode low
   word after the last record of     RTL copy with mutant 96 (bank B enable         run redirect fails: bank 1 word 80
   each candidate bank               stuck high)                                    changed from 0x0 to 0x519e028b
   a drop report for every late      RTL copy with mutant 93 (drop check without    run workload fails: no drop report of
   block behind the held report      the drop report register)                      ends 1,543 and 1,693, one drop report
   port, and their number                                                           for the three late blocks
   no report taken while             testbench copy that never holds report_ready   run workload fails: 6 reports taken
   report_ready is held                                                             while report_ready was low
   ================================  =============================================  ========================================

5 Limits
========

The testbench leaves these points unchecked.

* The interface gives the time from the release of rst_core_n to the engine being ready as 1,038 to 1,040 core cycles. Run reset measures it (1,038 cycles at its one alignment) and judges the sample in the first ready cycle, not the number.
* The ring forwarding latency is checked to be the same for every frame, not against a number.
* A core reset that falls close to a clk_quarter edge is not simulated (case S4).
* The 24-cycle peak latency and the bank separation are checked by RTL assertions, not by the testbench.
* In test mode a core reset stops the divided clocks for as long as it lasts, because the phase counter is held, and it ends at once, so the registers of clk_half and clk_quarter never see it. Run test_mode therefore checks only what the core domain holds (SAMPLE_COUNT) after such a reset.
* Settings loads, counter reads after a stream and candidate record reads run clk_ring at 2.5 ns. The crossing is not simulated at other ratios of clk_ring to clk_quarter than these two.
* Every run with a case writes its settings during the first samples. Settings written before a stream are simulated only in the second part of run admission and in the window records of run redirect.
* The ten runs take 46 to 58 s together one after the other, and the eight earlier runs took 60 to 69 s in the bench checks on the shared machine, over the 40 s that the sign-off command asks for (section 4.1), so gate simulation and the mutant check stay slow. The held report port adds 91 us of simulated time to run workload, and so to each of its gate-level runs.
* A stalled report port is simulated only in run workload, with three late blocks. A full queue behind a stalled port, and the peak that is then dropped without a report (Control Unit Specification, section 2.3), are not simulated.
* Mutant 100 is caught only by the array unit test. Mutants 8, 30, 31, 90, 97 and 101 are equivalent by reading the RTL, not by a proof (section 4.3).

6 Revision 2
============

Release 1.1 gives revision 2 of the register map (Cell Search Engine Interface, section 10). Its testbench, unit tests and model are the revision 1 files with eco/cse_1_1.patch applied in build/rev2, and the 1.1 design file sets CSE_REVISION=2 for the testbench, which otherwise takes revision 1. Every run checks IDENTITY against the revision's value.

6.1 Tests
---------

The tests of revision 2 are listed in the table below.

.. table:: Tests of revision 2

   ======================  =============================================  ===================================
   Test                    Drives and checks                              Covers
   ======================  =============================================  ===================================
   run test=drop_clear     drops made at the ports, then a write of       E1, E2, IDENTITY
                           CONTROL bits 0 to 2 (DROP_COUNT and the flag
                           read 0), bit 2 alone (no change) and bit 1
                           alone (count kept, flag cleared), and a sweep
                           of one dropped sample over 12 consecutive
                           core cycles across the clear, in which every
                           step reads flag = (count != 0) and count <=
                           1, and exactly one step goes from (0,0) to
                           (1,1)
   run test=drop_clear on  the same run on the revision 1 RTL, which      E1, E4
   revision 1              must keep DROP_COUNT after the write of bits
                           1 and 2, and read IDENTITY 0x0C5E0001
   unit test ingress       cse_ingress alone against a model in the       E2, E3
                           bench: one drop at every core-cycle offset
                           from -12 to +12 around the clear's quarter
                           edge for the writes of bits 1 and 2, bit 1
                           alone and bit 2 alone, saturation at 0xFFFF
                           with each clear, and 20,000 quarter periods
                           of random traffic and clears
   model tests             IDENTITY fields, the decoding of CONTROL, the  interface, section 3
                           same-period rule and saturation in the
                           model's ingress counters
   ======================  =============================================  ===================================

The drops at the ports are made with the search running and the array caught up, so that of six samples four core cycles apart only the sixth is dropped. The run cannot see the clear's quarter edge at the ports, so it finds the edge by a binary search on the flag and sweeps around it. For that run alone, clk_ring runs at exactly four clk_core periods in a fixed phase, so that the clear's quarter edge falls at the same core cycle in every trial.

6.2 Checks Seen to Fail
-----------------------

The new checks were seen to fail on scratch copies outside the repository: the revision 1 RTL built with CSE_REVISION=2 fails run drop_clear (IDENTITY 0x0C5E0001, DROP_COUNT 39 after the write of bits 1 and 2, and count and flag disagree at every step of the sweep). An ingress whose clear always sets the count to 0 fails the sweep at the four offsets of the clear's own quarter period (DROP_COUNT 0 with STATUS.overrun 1) and the unit test. Ingress copies that clear the count on count_clear alone, or on overrun_clear alone, fail the unit test. The revision 1 ingress fails the unit test (342,762 of 2,471,737 checks, the first at offset -12 of the write of bits 1 and 2).

6.3 Results
-----------

The results of revision 2 come from the complete sign-off run s11 of release 1.1 (commit c70badf) and the CI run of commit 0f706a9, and are given below.

.. table:: Results of revision 2

   ==============================  ===============================================  ===========
   Check                           Result                                           Run
   ==============================  ===============================================  ===========
   bench, nine runs on the RTL     14 of 14 items, 65 s together                    s11
   gate simulation                 18 of 18 (nine runs on the synthesized and       s11
                                   final netlists, three random starts and all
                                   ones)
   coverage                        98.3% of lines, 96.3% of branches                s11
   mutants, all and control        27 of 30 and 16 of 20, survivors 8, 30, 31,      s11
                                   90, 97, 100 and 101 (all listed in section
                                   4.3, none new)
   run drop_clear on revision 1    pass, DROP_COUNT kept after the write of bits    CI 0f706a9
                                   1 and 2
   unit test ingress               2,471,737 checks passed                          CI 0f706a9
   unit tests array, chain, pbch   pass on the revision 2 RTL                       CI 0f706a9
   and control
   model tests                     68 passed                                        CI 0f706a9
   ==============================  ===============================================  ===========

6.4 Limits
----------

* Samples must arrive at least four core cycles apart, so a quarter period holds at most one drop, and a cleared count that takes more than one drop of its period cannot occur at the ports or in the unit test.
* Saturation and its clear are tested on the unit alone. At the ports they take about 262,000 core cycles (case E3), and equivalence carries the rule to the netlist.
* The unit test assigns a drop to the quarter period whose last edge follows the cycle in which the port register takes the sample, as the RTL does. The Array Unit Specification, section 2.1, states the pipeline, and the top-level run does not depend on the exact cycle.
* Run drop_clear is the only run with clk_ring locked to clk_core, and the sweep covers 12 core cycles around the clear.

7 Release 1.2
=============

Release 1.2 mends five rules at the ports in both revisions (Cell Search Engine Interface, sections 7.2 to 7.4, 8 and 9). Each rule has a part of a bench run, a unit test scenario and a planted fault in the sign-off configuration.

7.1 Tests
---------

The table gives the test of each rule.

.. table:: Tests of the mended rules

   ==========================  ==========================  ======================================  =====================
   Rule                        Bench part                  Unit test                               Planted fault
   ==========================  ==========================  ======================================  =====================
   alternation with an idle    scheduling: alternation,    control: alternation                    admission_wait
   chain                       admission_order:
                               stronger_later
   one eviction for a fifth    scheduling: slot_eviction   control: eviction, eviction_phase       every_eviction
   cell
   held threshold for          scheduling: peak_hold       control: threshold                      hold_newest
   PEAK_HOLD windows
   replica read within 256     ring_access: replica_read   array: replica                          replica_stall
   core cycles
   no access after a short     ring_access: short_reset    control: short_resets                   request_in_reset
   core reset
   ==========================  ==========================  ======================================  =====================

7.2 Checks Seen to Fail
-----------------------

On the RTL of commit 3a5e0dd, which has the five faults, each bench part fails with its own line, and so do the unit scenarios (runs/rtl_1_five_faults.rst gives the lines). The planted faults of tests/faults/ undo one mend each in a copy of the project, and the sign-off command's fault check requires the bench run of that rule to fail. It caught 5 of 5, in ``signoff run signoff/cse_1_2.toml --only faults`` and in run s15.

7.3 Results
-----------

The results come from the complete sign-off run s15 of release 1.2 and from CI on commit 7cdd741, and are given below.

.. table:: Results of release 1.2

   ==============================  ===============================================  ===========
   Check                           Result                                           Run
   ==============================  ===============================================  ===========
   bench, eleven runs on the RTL   16 of 16 items, 73 s together                    s15
   gate simulation                 22 of 22 (eleven runs on the synthesized and     s15
                                   final netlists, three random starts and all
                                   ones)
   planted faults                  5 of 5 caught                                    s15
   coverage                        98.6% of lines, 96.9% of branches                s15
   mutants, all and control        28 of 30 and 16 of 20, survivors 8, 30, 91,      s15
                                   98, 101 and 102, which earlier draws number
                                   8, 30, 90, 97, 100 and 101 (section 4.3)
   bench on revision 1             10 of 10 runs pass                               CI 7cdd741
   unit tests and model tests      pass in both revisions                           CI 7cdd741
   ==============================  ===============================================  ===========

7.4 Limits
----------

* Case 1 with the positions swapped (599 ending first) is not run, and alternation is checked at PEAK_HOLD 8 only at the ports.
* Case 2 with a frame phase is checked by the control unit test, not by the bench.
* Replica reads are bounded at 128-cycle spacing and in overload, and only printed at 7.68 Msps with the search stopped.
* Short resets are tried on ring writes only.
* The bound of 256 core cycles on a replica read rests on the RTL. The longest wait seen was 248 cycles.

8 Release 1.3
=============

Release 1.3 serves two overlapping cells of different primary sequences in turn at any distance at which the chain can take only one of them (Cell Search Engine Interface, section 7.3; Control Unit Specification, section 2.5). The rule has two bench parts in run admission_order, three control unit scenarios, model tests and two planted faults.

8.1 Tests
---------

.. table:: Tests of the turn rule

   ==========================  ==========================  ======================================  =====================
   Rule                        Bench part                  Unit and model tests                    Planted fault
   ==========================  ==========================  ======================================  =====================
   a timing dropped late is    admission_order:            control: turn, turn_far, turn_once;     turn_yield
   served in the next burst    alternation_far             tests/model/test_scheduler.py
   blocks within the wait's    admission_order:            control: alternation                    admission_wait
   distance, stronger first    stronger_later
   ==========================  ==========================  ======================================  =====================

Part alternation_far streams cells 599 (N_ID2 2, -2.5 dB) and 400 (N_ID2 1, 0 dB) alone on air for four bursts, 400's block ending 34 samples after 599's, with BURST_PERIOD 1,948, THRESHOLD 1,628 and PEAK_HOLD 8. It requires cells 599, 400, 599 and 400 in turn and a drop report with reason 0 for the other block of each burst. Part stronger_later has the stronger cell ending 5 samples after the weaker one for two bursts and requires the stronger first, which only the admission wait gives. Run admission_order holds the two parts (1,249 us simulated), and run scheduling keeps its three parts of release 1.2.

8.2 Checks Seen to Fail
-----------------------

On 2026-12-23, run admission_order on a working tree of commit 06b9459 with the scheduler of release 1.2 (rtl/cse_scheduler.v of commit 1750b0f) failed part alternation_far with 18 errors, the first ``ERROR burst 2 served cell 599 (end 2372), expected cell 400 (end 2406)``, and passed part stronger_later. The three control unit scenarios and 61 of the model tests fail on release 1.2 (RTL run 2 in runs/ gives the lines). The sign-off configuration of release 1.3 plants tests/faults/turn_yield.patch, which removes the yield, and tests/faults/admission_wait.patch, which removes the wait, and requires run admission_order to fail for each.

8.3 Results
-----------

The results come from the complete sign-off run s17 of release 1.3 (``make signoff`` on a clean checkout of commit 06b9459) and from CI on commit 06b9459, and are given below.

.. table:: Results of release 1.3

   ==============================  ===============================================  ===========
   Check                           Result                                           Run
   ==============================  ===============================================  ===========
   bench, twelve runs on the RTL   17 of 17 items, 136 s together on the shared     s17
                                   machine
   gate simulation                 24 of 24 (twelve runs on the synthesized and     s17
                                   final netlists, three random starts and all
                                   ones)
   planted faults                  6 of 6 caught                                    s17
   coverage                        98.66% of lines (3,971 of 4,025), 96.89% of      s17
                                   branches (1,930 of 1,992)
   mutants, all and control        27 of 30 and 16 of 20, survivors 8, 30, 31,      s17
                                   91, 98, 101 and 102
   bench on revision 1             11 of 11 runs pass                               CI 06b9459
   unit tests and model tests      pass in both revisions                           CI 06b9459
   ==============================  ===============================================  ===========

Survivor 31 of this draw is the reset write of slot reference 0 in the scheduler, a survivor of the revision 1 draw since release 1.0 (section 4.3). Its unit proof passed on release 1.2 and is undecided on the scheduler of 1.3 (runs pm12 and pm12b).

8.4 Limits
----------

* Part alternation_far has the weaker cell ending first at 34 samples. The other orders and distances (18 to 398 samples, either cell first, either stronger) are run by the model tests and, at 34 and 398 samples, by the control unit test, not by the bench.
* No test reaches a refused timing whose block wraps past the burst boundary, the reach limit of 4,095 samples, a full turn list of four entries or a burst end in the same quarter cycle as an admission.
* Three overlapping timings are run in the model only.
* Revision 2 has twelve bench runs, the most that the sign-off command allows, so a further rule needs a part in an existing run.

9 Release 1.4
=============

Release 1.4 bounds the yield of the turn list by the chain's end (Cell Search Engine Interface, section 7.3; Control Unit Specification, section 2.5). A candidate yields to a listed timing of another candidate, served longer ago, that ends at most 650 samples after it. The rule has two bench parts, a control unit scenario, model tests in tests/model/test_scheduler.py and a planted fault.

9.1 Tests
---------

.. table:: Tests of the yield bound

   ==========================  ==========================  ======================================  =====================
   Rule                        Bench part                  Unit and model tests                    Planted fault
   ==========================  ==========================  ======================================  =====================
   blocks that move by a few   fairness: moving_ends       control: turn_moving; model: moving     turn_yield
   samples alternate                                       blocks at 16 to 598 samples
   no yield to a timing more   admission: earlier_cell     model: an earlier cell 700 samples      yield_far
   than 650 samples later                                  ahead, both blocks served at 660 to
                                                           1,000 samples
   ==========================  ==========================  ======================================  =====================

Part moving_ends streams cells 599 (N_ID2 2, -2.5 dB) and 400 (N_ID2 1, 0 dB) for four bursts of 1,948 samples, 400's block 34 samples after 599's, with both blocks moved by 0, -1, +1 and 0 samples, and THRESHOLD 1,620. It requires 599, 400, 599 and 400 and a drop report with reason 0 for the other block of each burst. Part earlier_cell streams cells 867 (N_ID2 0, -4 dB), 599 and 400 for three bursts of 2,166 samples, 867 ending 700 samples before 599 and 400 5 samples after 599, with THRESHOLD 1,220, and requires 867 in every burst and the pair in turn, 400, 599 and 400. The parts stand in runs fairness (1,218 us simulated) and admission (1,099 us), since runs scheduling and admission_order hold about 1,250 us each and revision 2 has the most runs that the sign-off command allows. One task checks all four parts of cells served in turn.

9.2 Checks Seen to Fail
-----------------------

On 2026-12-23, with rtl/cse_scheduler.v of commit e203e8b (release 1.3) in a working tree, part moving_ends failed with 25 errors, the first ``ERROR burst 2 served cell 599 (end 2371), expected cell 400 (end 2405)``, and part earlier_cell with 15 errors, the first ``ERROR burst 2 served cell 599 (end 3291), expected cell 867 (end 2591) then cell 599 (end 3291)``. The control unit scenario turn_moving and 22 of the model tests fail on release 1.3 (RTL run 3 in runs/ gives the lines). The sign-off configuration of release 1.4 plants tests/faults/yield_far.patch, which lets a candidate yield to a listed timing however far after it, and requires run admission to fail. Run s19 saw it fail part earlier_cell with the line above.

9.3 Results
-----------

The results come from the complete sign-off run s19 of release 1.4 (``make signoff`` on a clean checkout of commit f06e23c) and are given below.

.. table:: Results of release 1.4

   ==============================  ===============================================  ===========
   Check                           Result                                           Run
   ==============================  ===============================================  ===========
   bench, twelve runs on the RTL   17 of 17 items, 102 s together                   s19
   gate simulation                 24 of 24 (twelve runs on the synthesized and     s19
                                   final netlists, three random starts and all
                                   ones)
   planted faults                  7 of 7 caught                                    s19
   coverage                        98.66% of lines (3,961 of 4,015), 96.93% of      s19
                                   branches (1,924 of 1,985)
   mutants, all and control        27 of 30 and 16 of 20, survivors 8, 30, 31,      s19
                                   91, 98, 101 and 102
   survivor proofs                 8, 30, 90 (two-cycle resets), 97 and 101         pm13
                                   proved, 31 undecided in 1,200 s
   ==============================  ===============================================  ===========

9.4 Limits
----------

* No test places a candidate 640 to 650 samples before a listed timing, where it can yield needlessly, or checks the bound of 650 itself.
* Part earlier_cell passes with the fault turn_yield, because the pair alternates by the service record alone, and neither new part catches the fault admission_wait.
* The overlapping blocks lower the LLR agreement that the new parts require (0.85 in earlier_cell), and cell 599's slots get no codeword line.
* Run fairness now holds 1,218 us of simulated time, 32 us under the 1,250 us of the longest runs whose gate simulation has ended on the final netlist.

10 Chain End and Empty Choice
=============================

The scheduler of release 1.5 (commit fd95748) mends two faults of release 1.4 (Cell Search Engine Interface, sections 4 and 7.3). It takes the chain as free at most 925 samples after the admitted end sample, where release 1.4 took 900, so a candidate yields to a listed timing up to 675 samples after it, not 650. A choice whose scan finds no candidate now ends without acting, where release 1.4 acted on the entry of the choice before. Each mend has a bench part.

10.1 Tests
----------

The table gives the part of each mended rule.

.. table:: Tests of the chain end and the empty choice

   ==========================  ==========================  ==================================================
   Rule                        Bench part                  Case
   ==========================  ==========================  ==================================================
   overlapping cells 651 to    ring_access: yield_reach    599 and 400 657, 652 and 659 samples apart in three
   661 samples apart served                                bursts, 599's chain free 916 or 917 samples after
   in turn                                                 its end sample
   one drop report for each    ring_forward: drop_once     599's chain free in the quarter cycle in which
   candidate                                               400's candidate, 653 samples later, expires
   ==========================  ==========================  ==================================================

The chain's end was read on the RTL of release 1.4 from a scratch copy of the testbench, outside the repository, that printed the scheduler's chain state. With cell 599's block 653 samples before cell 400's in bursts of 1,920 samples, the chain was free the number of samples after 599's end sample that the table gives. The first burst's search reads the whole cell list for a new cell, and the second finds 599's entry at once.

.. table:: Chain end after the end sample by block index of cell 599

   ===========  ===========  ============
   Block index  First burst  Second burst
   ===========  ===========  ============
   0            902          901
   1            904          903
   2            906          905
   3            908          907
   4            910          910
   5            913          912
   6            915          914
   7            917          916
   ===========  ===========  ============

Part yield_reach streams cells 599 (N_ID2 2, 0 dB, block index 7) and 400 (N_ID2 1, -2.5 dB) for three bursts of 1,925 samples. 599's blocks end on samples 425, 2,351 and 4,274 and 400's 657, 652 and 659 samples later, so both move between bursts. 400's candidate of the first two bursts passes its admission limit while 599's chain runs, and its timing refused in the first burst lies 656 samples after 599's block of the second burst. Whether a burst serves one cell or both depends on the chain's end within a few samples, so the part judges the rule. Every cell report and drop report must belong to a block of the case, every block must have one of them and no more, no drop report may come twice, neither cell may go unserved in two bursts running, and ADMIT_COUNT must equal the cell reports and the drop reports of reason 0. Of the model's facts it keeps those that hold for every chain end from 901 to 925 samples, the earliest end seen on the RTL and the scheduler's bound: 599's cell report of the first burst, the first measurement of each cell and an agreement of 0.93 with the codeword of each block.

Part drop_once streams one burst in which 599's block (index 4) ends on sample 424 and 400's on sample 1,077. 599 is written in cell list entry 0 before the stream, so the search ends at that entry and the chain is free in the quarter cycle in which 400's candidate, the only one waiting, expires with sample 1,334. The scheduler starts a choice in that cycle. The part makes the checks of yield_reach, so 400's block must have exactly one drop report of reason 0. The distance, the block index and the entry were found by simulating release 1.4. With 599 in entries 1, 2 or 3 the chain was free 4, 8 or 12 core cycles after the expiry, and no drop report came twice.

10.2 Checks Seen to Fail
------------------------

On 2026-12-25 the testbench of commit 46009c7 was built with rtl/cse_scheduler.v of commit acf1ed3 (release 1.4), for revision 1 and, with the patch of commit 092f05b, for revision 2. Both revisions gave the same lines. Run ring_access failed part yield_reach with 3 errors:

.. code-block:: text

   ERROR cell 400 served in neither burst 1 nor burst 2 (ends 1082 and 3003)
   ERROR cell 400 served in neither burst 2 nor burst 3 (ends 3003 and 4933)
   ERROR no measurement report of entry 1 beam 0

Run ring_forward failed part drop_once with 2 errors:

.. code-block:: text

   ERROR drop_once: drop report 3435707e50000000 (end 1077, hypothesis 7, reason 0) sent twice, as reports 3 and 4
   ERROR burst 1: block of cell 400 ending on 1077 has 0 cell reports and 2 drop reports of reason 0

The two drop reports left the port 35 ns (about 40 core cycles) apart. On release 1.4 part drop_once also failed with seeds 2 and 3, and, placed first in its run, with seeds 1 to 5. The other parts of both runs passed.

The sign-off configuration of release 1.5 plants both faults again: yield_short takes the chain's end as 900 samples (YIELD_REACH 650) and must fail run ring_access, and stale_choice lets a choice act on its entry when the scan found no candidate and must fail run ring_forward. On 2026-12-25, with each patch applied to a copy of commit fdcc452 (revision 1), run ring_access failed part yield_reach and run ring_forward failed part drop_once, each with the lines above.

10.3 Results
------------

The runs were made on 2026-12-25 with ``tests/bench/run_bench.sh`` on commit 46009c7 (revision 1, four runs side by side) and with the same simulator options on the sources of make rev2 of commit 092f05b (revision 2, runs ring_forward, ring_access and drop_clear together, then the other nine together). The results are given below.

.. table:: Results of the chain end and the empty choice

   ==============================  ===============================================  ===========
   Check                           Result                                           Revision
   ==============================  ===============================================  ===========
   bench on the mended RTL         11 of 11 runs pass                               1
   bench on the mended RTL         12 of 12 runs pass                               2
   run ring_access                 954 us simulated, 15.6 s wall time. Parts        1 and 2
                                   replica_read 50 us, short_reset 134 us and
                                   yield_reach 771 us
   run ring_forward                295 us simulated, 4.3 s wall time. Parts         1 and 2
                                   ring_forward 27 us and drop_once 268 us
   make cases                      all fifteen cases written again, the thirteen    1
                                   earlier ones unchanged
   model tests                     211 passed                                       1
   ==============================  ===============================================  ===========

On the mended RTL part yield_reach served 599, 400 and 599, and dropped 400's blocks of the first and third bursts as late. Part drop_once served 599 and sent one drop report for 400.

Sign-off run s21 of release 1.5 (``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit da828b9) then ran the twelve runs of revision 2 with the command's own build and gave the results below.

.. table:: Results of release 1.5 in sign-off run s21

   ==============================  ===============================================
   Check                           Result
   ==============================  ===============================================
   bench                           17 of 17 items, 150 s for the twelve runs
   gate simulation                 24 of 24, runs ring_access and ring_forward
                                   pass on the synthesized and the final netlist
                                   from three random starts and all ones, each
                                   start of ring_access 33 to 36 minutes on the
                                   final netlist
   planted faults                  9 of 9, yield_short by run ring_access and
                                   stale_choice by run ring_forward
   coverage                        98.66% of lines (3,961 of 4,015) and 96.93%
                                   of branches (1,924 of 1,985)
   mutants                         27 of 30 and 16 of 20, survivors 8, 30, 31, 91,
                                   98, 101 and 102
   ==============================  ===============================================

10.4 Limits
-----------

* Part drop_once catches the repeated drop only while 599's chain is free in the very quarter cycle in which 400's candidate expires. The ports cannot show that this cycle was met, so a change of the chain's timing by one quarter cycle would let a faulty scheduler pass the part. A correct scheduler passes it whatever the timing.
* ADMIT_COUNT does not show the repeated drop alone, because release 1.4 also counted it twice. The repeated drop report fails the part.
* In part yield_reach 400's block of the third burst is 257 samples old when 599's chain is free, so whether it is served is decided within one sample. The part then requires only the rule.
* Neither part compares report words or LLR slots with the model bit for bit. The model's own chain timeline (900 samples) lies outside the range of 901 to 925 samples that these cases use, and the generator runs the model at every end of that range instead.
* Gate simulation of the two changed runs, coverage, mutants, the unit tests and the sign-off command were not run for the results of section 10.3.
* Run ring_access now holds 954 us of simulated time, under the 1,250 us of the longest runs whose gate simulation has ended on the final netlist.
