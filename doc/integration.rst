=====================================
Cell Search Engine Integration Notes
=====================================

The engine is delivered as one hardened block, ``cse``, for the modem's top level. It sits between the digital front end on its south edge and the demodulator on its north edge, and joins the modem's register ring at its west end. These notes give what the top level must provide and what it receives. Port functions and registers are in the Cell Search Engine Interface, and the design in the Cell Search Engine Specification.

1 Views
=======

The block is delivered with the views below. ``make handoff`` writes them to build/handoff from the final layout database, together with a MANIFEST that gives the commit of the checkout, the run and commit of the layout, and the size and SHA-256 checksum of each file.

.. table:: Hand-off views

   =================  ===========================================================
   File               Content
   =================  ===========================================================
   cse.gds            the block's layout, with the SRAM macros as the kit's
                      abstracts
   cse.lef            the block's abstract, signal pins on M4, M5 and M6, supply
                      pins on M9
   cse_slow.lib       timing view at SS, 0.63 V, 100 C
   cse_fast.lib       timing view at FF, 0.77 V, 0 C
   cse.v              the final Verilog netlist with the scan chains stitched,
                      without fill and tap cells
   cse_slow.spef      parasitics of the final layout, for the slow corner
   cse_fast.spef      parasitics of the final layout, for the fast corner
   cse_func.sdc       constraints of the functional mode, with the port delays
                      as numbers
   cse_shift.sdc      constraints of the scan shift mode, with the port delays
                      as numbers
   cse_crossings.rst  worst setup and hold slack of each crossing group at both
                      corners, with endpoints, and the bounded crossings
   =================  ===========================================================

Each timing view is written in a session that has only its own corner loaded, because with both corners loaded the fast view can take the slow corner's clock-to-output and hide hold misses at the top level. The views time the functional mode with propagated clocks and the extracted parasitics. They are written from the functional constraints without the set_driving_cell line, so that the top level's own driver of each input is not counted twice. No typical view is delivered, because the block is closed at the slow and fast corners only.

The delay arcs of the timing views carry no OCV derate, while their setup and hold arcs include the derate of the paths inside the block. The top level must therefore apply its own 5% derate on cell delays to the block as to any other cell. With that derate, the clock-to-output of report_valid and the setup and hold of sample_valid agreed with flat timing of the delivered netlist and parasitics of release 1.2 (route run 6, commit 585257c) within 0.7 ps at both corners. That comparison was not repeated on releases 1.3 to 1.5.

The abstract blocks every layer from M1 to M9 over the whole block, so the top level cannot route across it. The kit's extraction rules hold one process model, so cse_slow.spef and cse_fast.spef contain the same extraction. The two constraint files read on their own in any STA session, as section 4.1 describes.

1.1 Committed Views
-------------------

The LEF, the two timing views, the two constraint files, the crossing report and the MANIFEST of the delivered layout, release 1.5, are also committed in handoff/, so that chip integration can take them from the repository. Those of release 1.4 stand in handoff/1.4, built at commit acf1ed3, those of release 1.3 in handoff/1.3, built at commit e203e8b, those of release 1.2 in handoff/1.2, built at commit 1750b0f, those of release 1.1 in handoff/1.1 and those of release 1.0.1 in handoff/1.0.1. The last two are built from commit 3a5e0dd, where ``make handoff`` builds the views of 1.1 and ``make handoff-1-0-1`` those of 1.0.1. The LEF of 1.5 equals those of 1.4, 1.3, 1.2, 1.1 and 1.0.1 (section 8). The GDS, the netlist and the parasitics are too large to commit, and the MANIFEST gives their size and checksum. ``make handoff-commit`` builds the views and copies them to handoff/, and every copied file says that it is generated and by which script. ``make signoff`` builds the views before it runs the sign-off command, whose rebuilt check compares each committed view with the one just built, so that a committed view that no longer matches the layout fails sign-off. The MANIFEST is left out of that comparison, because it names the commit of the checkout.

The views name the layout that they were made from by its run in the run table and the commit that it was built from, which the Makefile holds as ``LAYOUT_RUN`` and ``LAYOUT_COMMIT``. Both are renewed with each new layout, before the views are committed.

2 Clocks
========

The modem supplies one PLL clock, clk_core at 1.125 GHz, and the block makes clk_half and clk_quarter itself with root clock gates. The top level therefore needs no divided clock for the block. clk_ring is the register ring's 100 MHz clock and is asynchronous to clk_core. clk_scan is the tester's shift clock and must be held low in functional mode.

All clock ports enter on the west edge. The block's tree is built from the root multiplexers at the west end and balances the core, half and quarter sinks together. The insertion delay targets are 350 ps on clk_core and 420 ps on the divided clocks, and the skew target is 80 ps within each domain. The top level balances its own registers that talk to the block against the block's clock latency at its port registers, which the Liberty view gives and section 2.1 lists.

2.1 Clock Latency at the Port Registers
---------------------------------------

The port registers are the first and last registers on the paths of the data ports. Their clock latency is measured by ``make handoff`` with the open timer (OpenSTA) on the delivered netlist and parasitics, with propagated clocks and the 5% OCV derates, in one session per corner and mode. The mean takes the midpoint of each register's early and late arrival, and the earliest early and latest late arrival bound the spread. The last column is the mean over all registers of the clock, by which the constraints choose their reference register (section 4.1). In shift mode scan_en reaches every register, so every register counts as a port register of clk_scan.

The figures below are those of release 1.5 (route run 9, commit 7571cf6), made by ``make handoff``, which writes them to build/flow/handoff_arrival_CORNER_MODE.txt. On the same layout the layout tool's timer, which writes the Liberty views, placed the earliest and latest sink of every functional clock within 0.07 ps of the open timer at both corners, so the views and this table carry one latency.

.. table:: Clock latency at the port registers (ps), release 1.5

   ===========  ======  =========  ======  ========  ======  =============
   Clock        Corner  Registers  Mean    Earliest  Latest  All registers
   ===========  ======  =========  ======  ========  ======  =============
   clk_core     SS      259        295.6   265.7     333.0   296.3
   clk_core     FF      259        198.5   178.0     228.4   194.5
   clk_ring     SS      197        101.4   89.4      112.7   101.4
   clk_ring     FF      197        62.9    55.7      69.5    62.7
   clk_scan     SS      23,500     314.5   271.2     359.7   314.5
   clk_scan     FF      23,500     206.7   177.3     239.7   206.7
   ===========  ======  =========  ======  ========  ======  =============

3 Resets
========

rst_core_n and rst_ring_n are active low and may be asserted and released at any time. Both edges are synchronized inside the block, so the top level needs no reset synchronizer of its own. A core reset takes effect about three core cycles after the port falls, and the engine is ready again, and takes its first sample, 1,038 to 1,040 core cycles after the port rises. A ring reset takes effect two ring cycles after the port falls, and the node takes frames again two ring cycles after it rises. Each reset acts alone, as the interface document's section 8 gives.

4 Port Timing
=============

Port budgets count from the mean clock arrival at the block's port registers. The top level must meet these figures at the slow corner.

.. table:: Port budgets

   ==============  =========================================  ===========  ==================
   Interface       Ports                                      Clock        Delay outside
   ==============  =========================================  ===========  ==================
   Samples         sample_data, sample_valid                  clk_core     input 355 ps
   Reports         report_data, report_valid, report_ready    clk_core     output 400 ps,
                                                                           input 400 ps
   LLRs            llr_data, llr_valid, llr_ready             clk_core     output 445 ps,
                                                                           input 445 ps
   Register ring   ring_in_data, ring_in_frame,               clk_ring     input and output
                   ring_out_data, ring_out_frame                           4.5 ns
   Scan            scan_in, scan_out, scan_en                 clk_scan     input and output
                                                                           2.0 ns
   ==============  =========================================  ===========  ==================

Every input is taken as driven by BUFx2_ASAP7_75t_R, and every output as loaded with 10 fF. Every port has a register next to its pin, so the block adds no logic to the top level's paths.

4.1 Stand-alone Constraints
---------------------------

The working constraints in constraints/ set the port delays through the sign-off command's helper, which measures the clock arrival in the session that reads them. The delivered cse_func.sdc and cse_shift.sdc hold the same constraints with each helper call replaced by a number, so they read in any STA session with nothing but themselves. They source no file and name no tool path.

Each port delay is its budget plus (inputs) or minus (outputs) the clock arrival at a reference register, the register of that clock whose arrival lies nearest the mean of all its registers. A timer counts a -max delay from the late arrival at a reference pin and a -min delay from the early one, both derated, so the delivered numbers are the late and early arrivals at that register. Each file lists them per corner with the reference registers, their mean arrival, the parasitics and the run and commit of the layout they were measured on. ``make handoff`` measures them with the open timer on the delivered netlist and parasitics, with the working constraints loaded, in one session per corner and mode (flow/handoff_arrival.tcl), and flow/handoff_sdc.py writes the files.

One file serves both corners through the Tcl variable cse_port_corner. Left unset, -max delays take the slow corner's arrival and -min delays the fast corner's, which reproduces setup at SS and hold at FF as they were signed off. Set to slow or fast before the file is read, it takes both delays from that corner, which is needed to time hold at SS or setup at FF. The unset choice is pessimistic for inputs and optimistic for outputs at those two checks.

.. code-block:: tcl

   set cse_port_corner slow
   read_sdc cse_func.sdc

``make test-handoff-sdc``, which ``make handoff`` runs, checks the delivered files against the working ones. For each mode and corner, fresh sessions of the open timer read the kit's Liberty of that corner, the SRAMs' Liberty and the delivered netlist and parasitics, once with the working constraints and once with each way of reading the delivered ones. The worst slack of every clock and of the input and output paths of each port clock must agree within 2 ps, at setup SS and hold FF for the unset file and at all four checks with cse_port_corner set. A file that sources another file, names an absolute path or calls the helper is rejected before the sessions start.

On release 1.5 (route run 9, commit 7571cf6), the test compared 66 figures, and they agreed within 0.01 ps (build/test-handoff-sdc/figures.txt). The parasitics that the hand-off delivers are those that sign-off extracts, from the open extractor with the kit's via resistances, so the delivered constraints give sign-off's figures except where the two sessions take different reference registers. The table compares the worst slack of each mode with the delivered constraints and with the sign-off command's run s21 on the same layout.

.. table:: Delivered constraints against sign-off (ps), release 1.5

   ======================  ===========  ========
   Check                   Delivered    Sign-off
   ======================  ===========  ========
   Setup, func, SS         99.85        99.85
   Hold, func, FF          7.99         7.99
   Setup, shift, SS        6121.72      6121.7
   Hold, shift, FF         5.39         5.39
   ======================  ===========  ========

The functional setup path runs between registers and both hold paths end at a scan input, so no port delay enters them except that of scan_in[15] in mode shift. The shift setup path starts at scan_en, whose input delay the delivered file holds as a number. All four figures agree within 0.01 ps. On release 1.4 the shift setup figures differed by 1.6 ps, which was not traced. The comparison of reference registers and port paths below was made on release 1.2 with run s15 and was not repeated on releases 1.3 to 1.5.

.. table:: Delivered constraints against sign-off (ps), release 1.2

   ======================  ===========  ========
   Check                   Delivered    Sign-off
   ======================  ===========  ========
   Setup, func, SS         54.83        54.83
   Hold, func, FF          6.53         6.53
   Setup, shift, SS        6308.27      6308.13
   Hold, shift, FF         3.51         3.32
   ======================  ===========  ========

The functional figures agree, because both worst paths run between registers. For clk_core and clk_scan the sign-off command's session takes another reference register than the hand-off's at both corners, while that of clk_ring is the same. Each session takes the register nearest its own mean arrival. The two means lie within 0.01 ps of each other, but the early and late arrivals at the two registers differ by up to 1.6 ps, and so does every port delay that counts from them. Why the means differ was not traced, since sign-off's is taken inside the sign-off command. The reference registers are these.

.. table:: Reference registers of the delivered constraints and of sign-off run s15

   ========  ======  =====================================  =================================================================
   Clock     Corner  Delivered                              Sign-off
   ========  ======  =====================================  =================================================================
   clk_core  SS      u_correlator.fetch_b                   u_correlator.g_block[2].g_lane[18].u_lane_b.accumulator_q[3]
   clk_core  FF      u_correlator.g_delay[120].row_word[5]  u_correlator.g_job_group[0].g_job_lane[0].u_lane.accumulator_q[6]
   clk_scan  SS      u_correlator.g_delay[47].row_word[6]   u_correlator.g_delay[67].row_word[19]
   clk_scan  FF      u_peak.absolute[83]                    u_correlator.g_delay[34].row_word[0]
   ========  ======  =====================================  =================================================================

The table below gives the worst slack of the port paths of these two clocks. Where the delivered figure is the larger, the delivered constraints are the less pessimistic. Both shift setup figures end at the scan enable pin of u_estimator.derotated_data[32] on a path from scan_en, and both shift hold figures at the scan input of u_clkgen.core_enable on a path from scan_in[0].

.. table:: Port paths, delivered constraints against sign-off (ps), release 1.2

   ================  ================  =========  ========
   Check             Paths             Delivered  Sign-off
   ================  ================  =========  ========
   Setup, func, SS   clk_core inputs   142.83     141.26
   Setup, func, SS   clk_core outputs  183.23     184.80
   Hold, func, FF    clk_core inputs   22.32      23.01
   Hold, func, FF    clk_core outputs  71.40      70.72
   Setup, shift, SS  clk_scan inputs   6308.27    6308.13
   Setup, shift, SS  clk_scan outputs  7419.88    7420.02
   Hold, shift, FF   clk_scan inputs   3.51       3.32
   Hold, shift, FF   clk_scan outputs  69.28      69.47
   ================  ================  =========  ========

5 Power
=======

The block has one supply, VDD, and one ground, VSS. Its supply pins are the M9 straps of its top mesh, which the top level connects to from M9 or from a grid above it. The block is signed off for a static drop of at most 2.5% per rail as one flat level, which is the whole budget of the specification, so a top level that adds its own drop must share the budget out between the levels. Each SRAM is taken at 2.0 mW on clk_core and 1.0 mW otherwise in that analysis.

6 Register Ring
===============

The node forwards every frame with one register delay, whether or not it is for this node, and never starts a frame of its own. The host addresses it by the frame's hop count. Before the engine is used, the host must wait for STATUS.engine_ready, write the 256 replica words, set the thresholds, periods and mask, and then set CONTROL.search_enable.

6.1 Register Map Revisions
--------------------------

The register map has two revisions. Revision 2 adds one function, a clear of DROP_COUNT by CONTROL bit 2 together with bit 1, and changes nothing else (Cell Search Engine Interface, section 10). The releases have these revisions.

.. table:: Register map revision of each release

   =======  ========  ==========
   Release  Revision  IDENTITY
   =======  ========  ==========
   1.0      1         0x0C5E0001
   1.0.1    1         0x0C5E0001
   1.1      2         0x0C5E0002
   1.2      2         0x0C5E0002
   1.3      2         0x0C5E0002
   1.4      2         0x0C5E0002
   1.5      2         0x0C5E0002
   =======  ========  ==========

The host tells the revisions apart by a read of IDENTITY once STATUS.engine_ready is set. It checks the block code 0x0C5E in bits 31:16 and takes the revision from bits 15:0. A driver written for revision 1 runs unchanged on revision 2, because it never sets CONTROL bit 2. A driver that clears DROP_COUNT must first find revision 2, because revision 1 ignores bit 2 and keeps the count.

Release 1.2 has the register map of release 1.1, so a driver written for revision 2 runs unchanged on it, and IDENTITY does not tell the two apart. Release 1.2 follows five rules of the Cell Search Engine Interface that releases 1.0 to 1.1 break: a candidate that finds the chain free waits for the peak holds of the other primary sequences (section 7.3), the threshold returns to THRESHOLD at window e + PEAK_HOLD + 1 after a candidate in window e (section 7.2), a fifth cell sends at most one filling slot early (section 7.4), a ring read of the replica memory is performed within 256 core cycles at every sample spacing (section 9), and a ring write cut by a short core reset leaves the registers at their reset values (section 8).

Release 1.3 has the same register map again. It also serves two cells of different primary sequences in turn when their blocks end farther apart than the admission wait can bridge, up to any distance at which the chain can take only one of them (section 7.3). Release 1.2 served such cells in turn only when their blocks ended within PEAK_HOLD + 4 samples of each other, and otherwise admitted the cell whose block ends first in every burst.

Release 1.4 has the same register map again. Its scheduler decides a yield of the turn list from the chain's end and the admission limit alone (section 7.3), so two overlapping cells also alternate when their blocks move by a few samples between bursts, and a cell whose block ends 700 samples before an overlapping pair is served in every burst. Release 1.3 failed both.

Release 1.5 has the same register map again. Its turn list's yield covers the chain's true end at 7.68 Msps, so two overlapping cells whose blocks end 651 to 667 samples apart are also served in turn, where release 1.4 served the earlier one in every burst, and a choice that finds no candidate sends no second drop report (sections 4 and 7.3). At input faster than 7.68 Msps the turn rule does not hold for every pair 676 to 722 samples apart (section 7.3).

7 Test
======

test_mode selects clk_scan at both root multiplexers and takes the resets from the ports directly. The block has 16 scan chains. Chain 15 holds the clk_ring registers alone, and chains 0 to 14 hold the rest, balanced in length. The chains invert, because the kit's scan flip-flop has only an inverted output. scan_en also drives the test enable of every clock gate.

8 Spare Cells and Changes
=========================

The layout of release 1.5 holds 30 groups of spare cells (846 cells) in its four regions, each sized from its region's logic: inverters, NAND2, NOR2, AOI21, OAI21, AO22 (the kit has no two-input multiplexer), XOR2, buffers, two flip-flops on the region's root clock net, and tie cells. Every standard cell lay within 35.1 um of a group after placement. Spare inputs are tied low, their outputs are open, they stay outside the scan chains, and the gates are marked dont_touch. Their names begin with ``spare_``, and ``make spares`` lists each with its cell and place.

A change after routing is made as an ECO on the routed database, so that the frozen RTL and layout scripts still rebuild that database. ``make eco ECO=FILE`` runs a change file on it (resizes, buffers, swaps of like pins, connections of spare cells, and timing repairs), routes the changed nets again, adds fill, and writes its own database, netlist, parasitics, reports and GDS. The format and the stage are described in Change Files for the Routed Layout. The delivered layout, release 1.5, is the final database after the release change file eco/release_1_5.eco, which runs the timing repairs only. They found setup and hold met and changed nothing. The sign-off configuration of release 1.5 (signoff/cse_1_5.toml) has no frozen table, because every cell is placed again.

Releases 1.2 to 1.5 are new layouts of revision 2, not changes on the layout of 1.1. The five rules that 1.2 follows (section 6.1) take 29 more registers and their logic, the turn list of 1.3 another 309 registers, and the yield bound of 1.4 removes 144 of them, which spare cells cannot give. Release 1.5 keeps the registers of 1.4, with 172 fewer synthesized cells. Their clock-tree stage inserts the drivers of the select pins of both root multiplexers. Release 1.2 is built at commit 1750b0f, where its change file eco/release_1_2.eco resizes one copy of the correlator's job load gate to set clk_core's insertion delay. The layouts of 1.3 to 1.5 meet that delay without it (326.4, 343.6 and 341.1 ps at SS). Release 1.4 is built at commit acf1ed3 and release 1.3 at commit e203e8b, where their change files eco/release_1_4.eco and eco/release_1_3.eco run. Releases 1.0, 1.0.1 and 1.1 are built at commit 3a5e0dd. Release 1.0 is that commit's final database after its own release change file, release 1.0.1 is release 1.0 after a second change file, which adds the select drivers, and release 1.1 is release 1.0.1 after a third, which builds revision 2 from 23 spare cells in metal only.

The abstract of releases 1.2 to 1.5 is that of releases 1.0.1 and 1.1, byte for byte: the die of 489.672 by 101.52 um, the 320 pins with their names, directions, layers and rectangles, the supply pins and the obstructions. The layout creates each of the 318 signal pins with the layer and rectangle of the 1.1 abstract, and the floorplan check (``make check-floorplan``) fails on any signal pin whose shape differs. A top level that was routed to the abstract of release 1.0 to 1.4 therefore takes release 1.5 without change.

9 Limits
========

These limits of the delivered views and of the sign-off stand for the top level.

* The SRAMs have typical timing views and power figures only. Their delays are derated by 10% in both directions, and paths through them, the power figures and the static drop are estimates.
* The kit's extraction rules hold one process model, so cse_slow.spef and cse_fast.spef contain the same extraction, and the timing views differ only by their cell libraries.
* The DRC deck ran on the windows that the sign-off command draws, not on the whole die.
* In test mode a core reset holds the phase counter, so clk_half and clk_quarter stop while it lasts and the registers of the divided domains never see it. Capture is not a specified mode. A tester that relies on the core reset in capture must reset the divided domains by a scan load.
* The Liberty views come from the layout tool's timer, and the constraints and the latency table of section 2.1 from the open timer, which sign-off uses. The two timers agree on the clock sinks as section 2.1 gives, so no allowance between the Liberty views and the constraints is needed at the top level.
