=====================================
Cell Search Engine Verification
=====================================

The engine is verified at its ports by one self-checking testbench, ``cse_tb`` (tb/cse_tb.sv and the files it includes). It was written from the Cell Search Engine Interface document and the unit specifications, not from the RTL. It instantiates ``cse`` once, as ``dut``, and drives and reads it only at its ports. Expected results come from the test cases in tests/cases, which the reference model writes in the format of tests/cases/FORMAT.rst. Sign-off builds the testbench in Verilator and runs each entry of the bench list in design.json, with +period_ns added last. A run ends with the line BENCH PASS, or with BENCH FAIL and its first failed check.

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
                                          clk_ring at 10 ns, starting 2.3 ns late. clk_scan, test_mode,
                                          scan_en and scan_in are held low. Each run has a limit on its
                                          simulated time.
   resets              cse_tb_ports.svh   rst_core_n and rst_ring_n, each asserted and released alone. A
                                          core reset is released in a core cycle that is a multiple of four.
   sample driver       cse_tb_ports.svh   lines of samples.hex at a rate in Msps at the core period, with
                                          the spacing in 1/65,536 core cycles and at least four cycles
                                          between samples. A stream can start in a given cycle and pause
                                          at a given count.
   report monitor      cse_tb_ports.svh   report_ready random (75% high), every transfer recorded and checked
   LLR monitor         cse_tb_ports.svh   llr_ready random (70% high), beats gathered into 55-beat slots
   ring host           cse_tb_ring.svh    frames with hop counts, commands and tags. Writes and reads are
                                          sent again while answered not ready, polls are repeated until
                                          data is valid, and frames for other nodes go between polls. Every
                                          returned frame is checked.
   case reader         cse_tb_case.svh    samples.hex, setup.txt or setup_phase.txt, and expected.txt
   scoreboards         cse_tb_case.svh    reports, LLR slots and counters against expected.txt
   runs                cse_tb_runs.svh    the twelve runs of section 2
   ==================  =================  ==================================================================

Bench actions happen at falling clock edges, so that inputs are stable at the design's rising edges and outputs are read after they have settled. Before a case's setup the bench writes zero to the 32 tracked cell list entries, because they keep their contents over a core reset and are unknown at power-on.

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
                      ring_out_frame is low from the third ring cycle of a ring reset.
   read data          A poll returns the tag of the read whose data it carries.
   =================  ==============================================================================

1.3 Expected Results
--------------------

Every line of a case's expected.txt is judged as this table gives. All reports and slots of the run are judged, including those made before a reset.

.. table:: Use of expected.txt

   =========================  ========================================================================
   Keyword                    Judged as
   =========================  ========================================================================
   cell                       a cell report with that identity, block index, end index and
                              hypothesis, and its offset field within the range
   nocell                     no cell report of that identity
   cells, dropreports         the number of cell reports and of drop reports
   dropreport                 a drop report with that end index, hypothesis and reason
   measure                    the block count of the first measurement report of that entry and beam
   codeword, llr_agreement    every slot of a cell with codewords agrees with one of them (with the
                              header's frame when it is known) on at least that share of its signs,
                              and without a frame phase every codeword is met by a slot of one burst
   combined                   with setup_phase.txt, a slot with that header, whose signs agree with
                              the codeword of its frame
   slots, slots_core_reset    the number of LLR slots (slots_core_reset in run reset_core)
   window                     candidate records in run redirect (section 2.4)
   drops, drops_min           DROP_COUNT after the stream
   rate_msps                  the rate of the stream
   reset_at, restart          the reset point and the line sent as sample 0 after a core reset
   =========================  ========================================================================

After every stream SAMPLE_COUNT must equal the samples sent less DROP_COUNT, and STATUS.overrun must be set exactly when DROP_COUNT is not zero.

2 Runs
======

2.1 Run List
------------

The runs are these. Each starts with both resets low from time zero, waits for the engine by reading STATUS (every access is answered not ready until the engine is ready) and checks IDENTITY.

.. table:: Runs

   ===============================  ==============  ==========================================  ===============
   Run                              Case            Drives and checks                           Covers
   ===============================  ==============  ==========================================  ===============
   test=workload                    workload        the case at 7.68 Msps, all its facts, a     real-time input,
                                                    measurement report after every cell         R1, R8, R13, S1
                                                    report, then the sustained rate (2.2)
   test=reset_core                  reset           core reset in mid-traffic during a write,   R6, R7
                                                    then sample 0 in the first ready cycle
                                                    (2.3)
   test=reset_ring                  reset           ring resets during and after writes, each   R7
                                                    followed by a frame in the first cycle
                                                    (2.3), and all facts of the case
   test=overrun                     overrun         3,000 samples at 11.25 Msps with at least   R5
                                                    drops_min drops, STATUS.overrun and its
                                                    clear by CONTROL, no drop at 3.84 Msps
   test=redirect                    redirect        all facts, and candidate records against    R2
                                                    the window metrics (2.4)
   test=admission                   admission       admission at exactly 256 samples, and a     R3
                                                    drop at 257 (2.5)
   test=combine +phase=1            combine         with setup_phase.txt, one slot of three     R4, S5
                                                    bursts that agrees with frame 0's codeword
   test=combine +phase=0            combine         with setup.txt, one slot a burst, each      R4
                                                    agreeing with its own frame's codeword
   test=replica                     redirect        replica reads and refused writes during     R9, R10
                                                    the search, unchanged results, a taken
                                                    write once the search has stopped
   test=fairness +weak=599          fairness        the weaker cell 599 must be reported        S2
                                                    within the case's three bursts
   test=fairness +case=\            fairness_apart  all facts, with cells 24 samples apart      S2
   fairness_apart                                   served in turn
   test=ring_forward                none            register reset values and fields, every     S3, R9
                                                    status of the command table, FRAME_PHASE,
                                                    memory windows, a read with frames for
                                                    other nodes right behind it (2.6)
   ===============================  ==============  ==========================================  ===============

2.2 Sustained Rate
------------------

After the workload case the run measures the highest rate at which the array loses no sample, using the workload's own samples. A segment of 500 samples at 1.3 times 7.68 Msps gives the array's rate as the samples taken, less the two that wait on average, over the segment's time. Segments of 1,500 samples then start one hundredth of a Msps below that rate and step by 0.02 Msps, down while samples are dropped and up until they are. The highest rate without a drop is printed as FIGURE sustained_msps, and the run fails below 7.68 Msps. At 8.8 Msps a segment of 1,500 samples fills the four waiting places only once the array is slower than the stream by 0.3%, so the figure can lie up to 0.03 Msps above the rate that an endless stream keeps.

2.3 Resets
----------

The first core cycle in which a sample is taken after the release of rst_core_n is found by a bisection of trials, each a core reset followed by one sample, with SAMPLE_COUNT read once the engine is ready. In run reset_core the case is then sent from line 0 with the setup written before it. Once line reset_at has been sent, a write of THRESHOLD is sent and rst_core_n falls with its status byte, so that the write is accepted and still crossing. During the reset the samples go on and must be ignored, and a read must be answered not ready. After the release, line restart is sent as sample 0 in the first cycle in which the engine is ready, and THRESHOLD must read its reset value, so the write was not performed after the reset. The settings (without the replica words, which a core reset keeps) are written while the stream runs, and the search is enabled within 200 samples, long before the first window ends on sample 255. Cell 611 then takes the LLR slot that cell 88 filled before the reset, so stale data would lower its agreement with the codeword.

In run reset_ring the case is sent without a pause. Once line reset_at has been sent, the first ring cycle after the release of rst_ring_n in which a frame is answered is found by trials, and it must be at most the second (interface, section 8). A write that starts one cycle earlier must not be performed and must not leave as a whole frame. A write to measurement word 0xFF is then cut by a ring reset at its bytes 2, 7 and 12 and at ring cycles 14, 16 and 19 from its start. After each reset a read of the word starts in the first cycle and must be answered, and the word must hold its old or its new value. THRESHOLD, PEAK_HOLD, CONTROL and measurement word 0xFE must be unchanged. A read whose data is lost at a ring reset must leave the first poll after it answered no read. Every fact of the case must still hold, because the core domains run on.

2.4 Redirection
---------------

For every listed window the run takes the largest metric among the hypotheses enabled in HYPOTHESIS_MASK (the lowest hypothesis on a tie). In window order, a window is a candidate when that metric exceeds the threshold in force, which is the metric of the last candidate for the PEAK_HOLD windows after it and THRESHOLD otherwise. After the stream the search is stopped, eight zero samples end the window in progress, and all 512 candidate words are read over the ring. Every expected candidate must have a record with its end index, hypothesis and metric, a group bit equal to the end index's parity, and a saturation bit only at metric 65535. A record that carries a listed window's metric and is not an expected candidate fails the run, because the raised threshold did not apply from the next window.

2.5 Admission
-------------

The first cell of the case (end sample 573) is released to admission when 256 samples follow it, with the chain free. The stream stops after that sample until ADMIT_COUNT shows the admission, so that the count is exact whatever the choice takes, and the cell must then decode. After a core reset the case is sent again, and the next sample follows the 256th at the shortest spacing of four core cycles, before the scheduler can have made a choice (Control Unit Specification, section 2.5). The candidate then has 257 samples after it and must be dropped with reason 0 and never reported as a cell.

2.6 Ring Forwarding
-------------------

A read of THRESHOLD is followed, one ring cycle apart, by frames for nodes 1, 255 and 2 (the last a read command) and by a poll. The three frames must leave unchanged but for byte 0, and the poll, or a later one, must return the read's tag and data.

3 Second Review Cases
=====================

The five cases of the second review of the plan are covered as follows.

.. table:: Second review cases

   =====  ======================================================  ==================================================
   Case   Failing case                                            Covered by
   =====  ======================================================  ==================================================
   S1     groups A and B on one bank for 147 of 256 steps         FIGURE sustained_msps of run workload, and the
          limit the array to about 5.6 Msps                       bank assertions of the RTL in every run
   S2     metric order starves a weaker cell 5 samples after a    runs fairness +weak=599 and fairness with case
          stronger one                                            fairness_apart
   S3     a read response meets a frame being forwarded           run ring_forward
   S4     an asynchronous reset near a clk_quarter edge           the structure of the reset synchronizers, which
                                                                  sign-off's crossing check holds. It is not
                                                                  simulated, because every register of the RTL
                                                                  sees a reset on one edge.
   S5     the difference encoder must add the payload             run combine +phase=1, against codewords of the
          scrambling segments                                     full transport chain
   =====  ======================================================  ==================================================

4 Results
=========

These results came from ``signoff run signoff/cse.toml --only lock,design,bench,coverage`` on commit da13f4f (run r3 of the run table), which builds the testbench in Verilator and runs the list of design.json. For work on one run, ``tests/bench/run_bench.sh test=overrun`` builds the testbench with the same simulator options and runs the runs that it is given (all of design.json without arguments), with a log of each in build/bench/logs. The design check passed with 12 runs, no reach inside the design, no DPI and no file write.

.. table:: Run results, commit da13f4f

   ===============================  ======  ==============================================
   Run                              Result  Note
   ===============================  ======  ==============================================
   test=workload                    pass    FIGURE sustained_msps 8.80
   test=reset_core                  pass    first sample taken 1,038 core cycles after
                                            rst_core_n rises
   test=reset_ring                  pass    first frame answered when it starts 2 ring
                                            cycles after rst_ring_n rises
   test=overrun                     pass
   test=redirect                    pass    18 windows give 4 candidates
   test=admission                   pass
   test=combine +phase=1            pass
   test=combine +phase=0            pass
   test=replica                     pass
   test=fairness +weak=599          pass    cell 599 is reported, 5 samples behind 400
   test=fairness +case=\            pass
   fairness_apart
   test=ring_forward                pass
   ===============================  ======  ==============================================

Coverage over all runs is 98.6% of the RTL's lines (3,872 of 3,927) and 96.7% of its branches (1,889 of 1,954), against 90% each. The lines not reached are listed by the coverage run in its uncovered.txt.

The fairness run with blocks 5 samples apart failed on the first design, in which a peak raised one shared threshold for every hypothesis and the two timings counted as one. It has passed since the peak hold and the timing match became per primary sequence.

The mutant check first runs every bench run on the RTL as its own frontend reads it, with no mutant on. There, at first, run workload reported wrong cell identities and LLR signs, while the same runs passed on the RTL. The cause was one line of the sample buffer that wrote a load-buffer entry through a variable part-select. The frontend writes it back as a part-select with a negative base, which the simulator takes without its offset, so three samples of every four of a symbol load read zero. Commit d8af3cb writes each entry under a decoded enable, and the runs then pass on both readings. The first complete mutant run after that fix (commit d8af3cb, 53 minutes on 8 cores) caught 21 of the 30 mutants drawn over all modules (70%, against 85%), with one more proved equivalent and one set aside, and passed the draw of 20 in control logic. The nine survivors include the test-mode bypasses and the scan output gates, which no run drives with test_mode high, a bit of a lane's prefix adder, an address bit of a candidate bank and a write of the scheduler's slot table. They need better tests, and the item stands in the pending list.

The runs take about 480 s of processor time together, far above the 40 s that sign-off aims at. Most of it is the simulation of the array at 7.68 Msps over cases of 3,000 to 11,440 samples.

The runs reset_core, reset_ring, redirect, overrun and ring_forward also passed from random and from all-ones register states of the RTL, as gate simulation starts. Each scoreboard was seen to fail once on a changed copy of a case, outside the repository. A cell line with its end index one sample late failed run workload, a window metric raised by one failed run redirect, a combined line with five blocks in place of six failed run combine +phase=1, a drop report with reason 1 in place of 0 failed run admission, and a codeword with its first 160 bits inverted failed run reset_core at an agreement of 0.815. The ring and report port checks failed on a behavioural stand-in of the design that changed one byte of a forwarded frame, and on one that changed a report word before report_ready.

5 Limits
========

The testbench leaves these points unchecked.

* The interface gives the time from the release of rst_core_n to the engine being ready only as about 1,100 core cycles. Run reset_core measures it and judges the sample in the first ready cycle, not the number.
* The ring forwarding latency is checked to be the same for every frame, not against a number.
* A core reset that falls close to a clk_quarter edge is not simulated (case S4).
* The 24-cycle peak latency and the bank separation are checked by RTL assertions, not by the testbench.
