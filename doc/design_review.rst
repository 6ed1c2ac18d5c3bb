=====================================
Cell Search Engine Design Review
=====================================

The plan was reviewed before design work by reviews that had only the requirements and the plan, and that reported only faults shown with a failing case. A second review of the plan added five cases (S1 to S5). A review of the signed-off layout as a hand-off added the cases C1 to C4 on closure and H1 to H3 on the hand-off views, a reading of release 1.0 as chip integration reads a hand-off added P1 to P3, and the review of the plan for release 1.1, a functional change in metal only, added E1 to E5. The table gives each case, its severity, the fix taken into the specification, and the test or run that covers it. The last column names the run as listed in the verification plan. Its result on the current design is given in the verification plan and in runs/.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - One 256x32 replica memory gives 4,688 bits in a sample period and a window needs 7,680. Sharing each read among up to four end samples made windows end up to 439 cycles after their newest sample, and the 24-cycle peak bound was counted from the wrong point.
     - Two groups of 32 lanes (30 search, 2 estimator), group B fed by a register delay of group A's replica reads. Each window ends two cycles after its newest sample is written. The bound counts from that write.
     - RTL assertion of the 24-cycle bound in cse_peak, active in every run; workload run with peaks in windows of both groups.
   * - R2
     - high
     - At 56 lanes a redirect could not reach the array before the next pass, and a pass boundary split one end sample's hypotheses between two masks.
     - LANES is 64, chosen by throughput. The peak unit takes the mask and threshold when it starts to drain a window, so no window waits and no window mixes two masks.
     - Bench run redirect, against the case's per-window metrics and the candidate records.
   * - R3
     - high
     - A block spans 1,096 samples. Symbol 1 cannot be decoded before symbol 2 gives the cell identity, and it is overwritten at c + 1,043, before a one-at-a-time secondary search ends.
     - Symbol order 0, 2, 1, 3, with symbol 2 read by both the secondary and broadcast units. The search takes eight sequences at a time. Admission only within 256 samples of the end sample, with the deadlines derived in the Chain unit specification.
     - Bench run admission (latest allowed sample decodes, one later is dropped with reason 0).
   * - R4
     - high
     - LLRs of different bursts belong to different codewords, and blocks with different indices differ by their second scrambling.
     - Descrambling by cell identity and block index before combining. Combining across bursts only with the host's frame phase, after a sign correction by the codeword difference. Otherwise a slot holds one burst.
     - Bench run combine, with and without a frame phase, against the full-chain codewords.
   * - R5
     - high
     - The overrun flag could not fire and the sustained-rate figure could not fail.
     - A sample that arrives while four samples wait for the array is dropped and counted, with a sticky flag. sustained_msps is the highest rate with no drop.
     - Bench run workload (a segment above the sustainable rate must drop, and one at the figure must not).
   * - R6
     - high
     - LLR slots and measurement entries are accumulated in SRAM, which no reset clears, so a new cell after a core reset adds onto stale data.
     - The hardware clears the 432 slot words and 256 measurement entries after every core reset, and the ports and windows are not ready until the clear ends.
     - Bench run reset (a new cell in the same slot after a core reset in mid-traffic); sign-off gate simulation from random and all-ones starts.
   * - R7
     - medium
     - A request raised before a core reset was performed after it, and a ring reset during a request could write zero to address zero or a mix of old and new data.
     - Holding registers take no reset. The quarter side ignores a request that is already high when it leaves reset, and the ring node raises no request while the engine is not ready.
     - Bench run reset (a ring and a core reset in mid-write, then an access in the first cycle after each ends).
   * - R8
     - medium
     - A window's 30 results became final in one cycle with no register to hold them, and the peak bound had no drain time.
     - A result register in each lane, and a drain through four magnitude units in eight cycles within the 24-cycle budget.
     - As R1.
   * - R9
     - medium
     - The estimator and the ring had no replica-memory cycles, and ring reads could not be answered in the same frame.
     - Estimator lanes follow the array's sweep. A ring read of the replica memory takes its word from group A's own read of that word or from a cycle without an array read, so it is performed within 256 core cycles at every sample spacing. Ring reads are collected by a poll frame.
     - Bench runs redirect (ring read during a search returns the written word) and replica_read (reads at 128-cycle spacing and in overload), array unit test case replica.
   * - R10
     - medium
     - The replica memory could be reloaded while the array runs, so windows mixed two replica sets.
     - Replica writes are refused while the search runs.
     - Bench run redirect (refused write, unchanged results).
   * - R11
     - medium
     - The unit table summed to 56,500 cells before buffers, and a rule that tuned LANES to 50,000 cells always picked the slowest array.
     - LANES is set by throughput (64). The planned size is corrected from the first synthesis, counted with hold buffers and the tree.
     - First synthesis and placement counts in runs/.
   * - R12
     - medium
     - The region table gave the core domain 44% of the strip for 55% of the content.
     - Regions re-apportioned and recomputed from the first synthesis. The report port moves to the west end of the core region.
     - Floorplan check of per-region density after placement.
   * - R13
     - medium
     - A channel store at 10-bit I and Q needs 85 words, and only 80 are free.
     - 8-bit I and Q, four entries a word, words 432 to 495.
     - Detection-rate study of the Chain unit specification, section 7; bench secondary detection in the workload run.
   * - R14
     - note
     - The drop analysis adds one SRAM figure per macro type.
     - Each type with an instance on clk_core takes 2.0 mW and fakeram7_128x64 1.0 mW.
     - Sign-off power and drop checks.
   * - S1
     - high
     - With a replica delay of 147 steps the two groups read the same bank for 147 of every 256 steps (group A at tap 0 of the window ending at 1,000 reads sample 745, bank 1, while group B reads 853, also bank 1), so the array sustains about 5.6 Msps.
     - An even delay puts the groups one or three banks apart in every step. The delay is 128 steps, which also ends both groups' windows on time at spacings of 128 cycles or more (Array unit specification, sections 4.2 and 4.3). RTL assertions check that no two readers meet on one bank.
     - Bank assertions in every run; sustained_msps of the workload run.
   * - S2
     - high
     - Metric-order admission starves a weaker cell whose block starts 5 samples after a stronger one's in every burst: the stronger one always wins and the chain is busy until the weaker one's symbol 0 is overwritten.
     - Admission by the timing served longest ago, then by metric, with the service record in the cell list. The bench then showed that the weaker cell was still never a candidate, because the stronger peak raised one shared threshold and the two timings counted as one. The peak hold and the timing match are now per primary sequence. Two cells of one primary sequence within the hold remain one peak, as the interface states. A candidate that finds the chain free waits for the other sequences' held candidates, and one whose block ends before a timing that its chain refused in the burst before yields to it (turn list, Control Unit Specification, section 2.5), so the two alternate at any distance at which the chain can take only one.
     - Bench run fairness (cells 400 and 599, blocks 5 samples apart), scheduling parts alternation, alternation_far (blocks 34 samples apart) and stronger_later (the stronger cell 5 samples later served first); control unit cases sequences, turn and turn_far.
   * - S3
     - medium
     - A read response sent by the node collides with a frame that arrives to be forwarded, since the ring has no backpressure.
     - The node never starts a frame. Read data is collected by a poll frame that the node fills in, with a pending status until the data has crossed.
     - Bench run ring_forward (a read followed at once by a frame for a further node).
   * - S4
     - high
     - An asynchronously asserted reset reaches the data inputs of synchronous-reset registers at different times, so an SRAM address register can clear while its write enable loads 1 and writes a retained memory.
     - Assertion and release of both resets pass a two-flop synchronizer, so every synchronous reset starts and ends on a timed edge.
     - Not shown by RTL simulation, in which every register sees the reset on one edge. Covered by the synchronizer structure that sign-off's crossing check holds.
   * - S5
     - high
     - The difference encoder omitted the payload scrambling, whose segment follows the frame number's second and third bits, so frames 0 and 2 differ in about half of the payload bits and combining cancels half of the LLRs.
     - The encoder adds the two frames' scrambling segments to the payload difference before the CRC. Tests use codewords from the full transport chain.
     - Unit test of the difference encoder (frames 0 and 2, 0 and 4); bench run combine with a frame phase.
   * - C1
     - medium
     - The clk_core insertion delay of route run 4 met its 350 ps limit by 2.0 ps on the layout tool's extraction, so a spare-cell change, an ECO or a re-route could break it. On sign-off's parasitics the layout of the new tree came to 353.0 ps.
     - Functional clock gates split into 60 um columns and leaf clusters of 40 um at most (nine trees judged at global route, three routed), the final layouts extracted as sign-off extracts them, and the core root buffer resized by the release change file. The 20 ps margin that was sought was not reached, and the record states what limits the tree.
     - Own clock check on the released layout (route run 5, 348.3 ps); clock tree run 4 and route run 5 records. The open timer read 9.4 ps more on every sink of release 1.0, which release 1.0.1 removed (P1).
   * - C2
     - medium
     - The flow had no ECO stage and the layout no spare cells, so a metal-only fix after routing was not possible and the last timing repairs could only be made by a new route.
     - Spare-cell groups in every region, within 35 um of every cell, outside the scan chains. A change-file stage on the routed database ends make route, and a metal-only change is proved by its own frozen sign-off configuration.
     - ECO run 1 (a planted hold violation repaired, a spare-inverter change with frozen, equiv and structure passing); the release change of route run 5.
   * - C3
     - low
     - The control draw of the mutant check caught 14 of 20, exactly at its 70% bar, with survivors in the scheduler, the candidate bank B write enable and the array.
     - New bench checks for the bank B write enable and for late drops behind a held report port. The survivors that remain are given with their evidence in the verification plan. The design was not changed.
     - Sign-off mutant check (16 of 20 in release run r1).
   * - C4
     - low
     - No path report of the signed-off layout existed, so the bound on the core period was not known.
     - scripts/path_report.tcl writes the worst path of each clock group at SS and FF and the worst core endpoints with their units.
     - make path-report; route run 5 record (the lanes' 24-bit accumulate bounds the period at about 797 ps).
   * - H1
     - high
     - The delivered constraints sourced the sign-off command's helper from its installed path, which chip integration does not have, so they could not be read at the top level.
     - The hand-off writes the port delays as numbers measured on the final layout, per corner, and the file sources nothing.
     - make test-handoff-sdc (fresh timer sessions, within 2 ps of the working constraints); its bad input, a file that sources the helper, is rejected.
   * - H2
     - medium
     - The crossing report gave setup and hold of each group at its signed-off corner only, and no bound of the asynchronous and reset crossings.
     - The report gives the six directed groups at both corners for setup and hold with their endpoints, and the bounded crossings with their constraint, named by the layout's run and commit.
     - Crossing check of make handoff and make own-checks.
   * - H3
     - medium
     - The abstract and timing views were built but not kept with the design, so nothing showed that the views integration took matched the signed-off layout.
     - handoff/ holds the LEF, the Liberty views, the constraints and the crossing report of the release layout, with a manifest of every view.
     - Sign-off's rebuilt check in make signoff compares them with the views just built.
   * - P1
     - high
     - The open timer, which sign-off runs, read clk_core of release 1.0 at 357.7 ps at SS, over the 350 ps limit, while the project's check used the layout tool's 348.3 ps. It carried the 108 to 142 ps slew of the constant select net at the root multiplexers' B pins into every clock sink, so the Liberty views and the stand-alone constraints gave latencies 9.4 ps apart.
     - Release 1.0.1, a change file on the 1.0 database, adds a BUFx6f and a BUFx12f before the functional and the test select pins of both root multiplexers. The clock check runs in both timers and judges the later figure.
     - Own clock check (348.6 ps at SS in the later timer, 0.23 ps apart at most), and its failure on the 1.0 layout; ECO run 2 and the frozen table and goals of signoff/cse_1_0_1.toml.
   * - P2
     - medium
     - runs/signoff.csv came from a partial run, and make signoff had not passed as one step, so the record was not that of a complete run.
     - make signoff signs off the 1.0 database and then the 1.0.1 change after the route, the change and the hand-off views, with the own checks, and the record of 1.0.1 is written by a complete run with --record.
     - Sign-off runs s7 and s8 (complete runs of 1.0.1 and 1.0 with --record, SIGNOFF PASS), then s10: make signoff with the release bars from a clean checkout of the commit that holds the record, with an empty build folder, SIGNOFF PASS for both configurations with the record compared in full. The earlier run s9 lost power and IR drop of 1.0.1 to a time-out, which is now doubled. Runs s5 and s6 had lost the 1.0.1 command to the memory limit with the configurations side by side.
   * - P3
     - low
     - Six mutant survivors (8, 30, 31, 90, 97 and 101) were called equivalent by reading the RTL only, because the mutant check's proof did not finish on the whole block.
     - Each mutation is applied from a patch to a copy of its unit and proved against the unit by a miter (make prove-mutants), with an invariant over both copies where plain induction does not end. The design was not changed.
     - make prove-mutants: mutant 30 proved (16 of 16 output bits), mutants 8, 31, 97 and 101 proved by k-induction at length 2 with an invariant each, and mutant 90 proved so for resets of two cycles or more. A reset of one cycle, which only the reset ports in test mode can give, is undecided for mutant 90 and listed open. The known difference 96 is found in cycle 1, and a false invariant of mutant 31 fails in its base case.
   * - E1
     - high
     - A clear of DROP_COUNT on CONTROL bit 1 alone would change the counts of a driver written for revision 1, which writes bit 1 to clear the overrun flag. Drops between the host's last read and the clear are lost without a trace.
     - The clear of DROP_COUNT needs bits 1 and 2 together, and bit 2 alone has no effect. The interface states that drops between the last read and the clear are not reported, and that a host that needs every drop reads without clearing.
     - Top-level run drop_clear, whose write of bit 1 alone leaves the count, on revision 2, and its write of bits 1 and 2 on revision 1, which leaves the count as release 1.0 does.
   * - E2
     - medium
     - The rule that the quarter period of the clear gives the count its own drops cannot be seen at the ports exactly, because a host read spans many quarter periods.
     - The ingress unit bench sets one drop at every core-cycle offset around the clear's quarter edge and checks the count and flag, and the top-level sweep checks the invariant at the ports.
     - Unit bench ingress of revision 2, and the sweep of run drop_clear (flag equal to a non-zero count, count at most 1, and exactly one step from (0,0) to (1,1)).
   * - E3
     - low
     - Saturation at 0xFFFF followed by a clear takes over 262,000 core cycles at the ports, about 21 minutes for each gate-level run.
     - Saturation and its clear are tested on the ingress unit alone, and equivalence carries the rule to the netlist.
     - Unit bench ingress of revision 2; sign-off's equivalence of the 1.1 netlist with the revision 2 synthesis.
   * - E4
     - high
     - Revision 2 in rtl/ or tb/ would change the sources that releases 1.0 and 1.0.1 were signed off with, so make could no longer rebuild and sign off those databases.
     - rtl/, tb/, tests/ and model/ stay at revision 1. Every change of revision 2 is one patch, eco/cse_1_1.patch, which make applies to a copy in build/rev2, named by design_1_1.json.
     - make signoff-1-0 on revision 1 (run s13: SIGNOFF PASS for 1.0 and 1.0.1) and make signoff on revision 2 (run s12: SIGNOFF PASS for 1.1), each from a clean checkout with an empty build folder.
   * - E5
     - high
     - A fallback that adds cells on all layers cannot be signed off under a metal-only configuration, and would hide a change that the frozen base layers do not allow.
     - Release 1.1 is made only from spare cells and wires, and a miss would stay listed rather than change the configuration.
     - signoff/cse_1_1.toml: frozen base layers, placement and clock tree against release 1.0.1, and goals of no added, removed, resized or moved cell.
