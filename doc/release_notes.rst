=====================================
Cell Search Engine Release Notes
=====================================

.. ============================================================================
.. release_notes.rst : contents, sign-off and limits of each release
.. ============================================================================

Release 1.5 is the delivered layout. It is a new layout of revision 2 of the register map in which the turn list's yield covers the chain's true end and an empty admission choice does nothing, in the outline and with the pins of the earlier releases, and section 9 describes it. Release 1.4 is the new layout of revision 2 in which the yield was first bounded by the chain's end (section 8), and it is built at commit acf1ed3. Release 1.3 is the new layout of revision 2 in which overlapping cells are served in turn at any distance (section 7), and it is built at commit e203e8b. Release 1.2 is the new layout of revision 2 with five functional faults mended (section 6), and it is built at commit 1750b0f. Release 1.1 is release 1.0.1 with revision 2 of the register map made in metal only with the layout's spare cells (section 5), and release 1.0.1 is release 1.0 with one timing change on its routed database (section 4). Sections 1 to 3 describe release 1.0, and hold for the later releases except where sections 4 to 9 say otherwise. Releases 1.0 to 1.1 are built at commit 3a5e0dd.

Release 1.0 delivers the cell search and beam measurement engine ``cse`` as one flat hardened block in ASAP7, at a 1.125 GHz core clock, with 64 correlator lanes and 13 single-port SRAMs. The die is 489.67 x 101.52 um. The release is the routed layout of commit 0760956 (route run 5), with the RTL frozen at e806c2a, and it was signed off from a clean checkout of commit 850124d, which adds only the hand-off views and the sign-off record.

1 Contents
==========

The release contains the items below. Everything is rebuilt from the committed files by the targets of the Makefile.

.. table:: Release contents

   ======================  ==================  ============================================================
   Item                    Location            Content
   ======================  ==================  ============================================================
   RTL                     rtl/                Verilog of the block, one module per file, listed in
                                               design.json
   Testbench               tb/, tests/,        self-checking top-level testbench and its runs, the
                           model/              reset and scan simulations, the reference model and the
                                               test cases it writes, unit and model tests
   Constraints             constraints/        SDC of the functional mode (func) and the scan shift mode
                                               (shift)
   Synthesis               tools/              synthesis script and make include (``make synth``)
   Layout flow             flow/               floorplan, scan insertion and stitching, macros, pins,
                                               power grid, spare cells, placement, clock tree, routing,
                                               final stage, extraction, GDS merge and hand-off views
   ECO stage               eco/, flow/         the change-file stage, the release change file and the
                                               description of the format
   Sign-off configuration  signoff/            configuration of the sign-off command for each release,
                                               locked limits and the pending list
   Own checks              scripts/            the project's checks of the targets that the sign-off
                                               command does not measure (``make own-checks``) and the
                                               path report
   Hand-off views          handoff/            LEF, slow and fast Liberty, stand-alone SDC of both modes,
                                               crossing report and MANIFEST of the delivered release
                                               (1.5), and those of 1.0.1 to 1.4 in handoff/1.0.1 to
                                               handoff/1.4
   Documents               doc/, runs/         specification, interface, unit specifications, integration
                                               notes, design review, verification plan, reference model,
                                               own checks, these notes, run table and run records
   ======================  ==================  ============================================================

The GDS, the netlist and the parasitics are not committed. ``make handoff`` writes them with the other views to build/handoff, and the MANIFEST gives the size and SHA-256 checksum of each. Their content and use are given in the Cell Search Engine Integration Notes.

2 Sign-off
==========

The block is signed off by ``make signoff`` on a clean checkout. It rebuilds the netlist and the layout, ends the route with the release change file, builds the hand-off views, and then runs the sign-off command with every check in both modes at every corner, beside the test of the stand-alone constraints and the project's own checks (crossings, insertion delay and skew, utilization, SLVT share, scan chains and the four-state reset check). It passes only when all of them pass and the command gives SIGNOFF PASS.

The release was signed off in three runs on one build. ``make signoff`` on a clean checkout of 2308923 with an empty build folder (run s4) built the layout, the views and their test, and passed the own checks. Its command stopped at once, because the sign-off command writes no record in a release run. A partial run with ``--record`` on that build (run s3) then wrote runs/signoff.csv, which commit 850124d holds, and the release run r1 (``make signoff-command SIGNOFF_FLAGS=--release`` on a clean checkout of 850124d) ran every check on the same build. Its verdict is this.

::

   SIGNOFF PASS cse: 30 passed; not applicable: frozen, antenna, levels, faults

The main figures of the release are given below.

.. table:: Main figures of release 1.0

   ===================================  =====================  ========================================  ============
   Figure                               Limit                  Measured                                  Run
   ===================================  =====================  ========================================  ============
   Setup, SS, func                      none negative          +92.1 ps                                  s3, r1
   Hold, FF, func and shift             none negative          +6.7 ps (func), +5.6 ps (shift)           s3, r1
   Crossings, SS and FF                 none negative          worst setup +137.6 ps, worst hold         route 5
                                                               +10.8 ps (clk_core to clk_quarter, FF)
   clk_core insertion delay, SS         350 ps                 348.3 ps                                  route 5
   Divided clocks' insertion delay, SS  420 ps                 381.3 ps (clk_half), 339.6 ps             route 5
   Skew within a domain, SS and FF      80 ps                  55.9 ps (clk_half, SS)                    route 5
   Power, run test=workload, TT         reported               88.9 mW, estimate                         s3
   Static IR drop, per rail             2.5%                   1.49% (VDD), 1.45% (VSS), estimate        r1
   Coverage, lines and branches         90% each               98.3%, 96.3%                              r1
   Mutants, all modules and control     85% of 30, 70% of 20   27 of 30, 16 of 20                        r1
   Gate simulation, equivalence         pass                   16 of 16, 6 of 6                          r1
   DRC and LVS                          pass                   0 in the judged rules, 7 of 7             r1
   ===================================  =====================  ========================================  ============

3 Known Limits
==============

These limits apply to the views and to the verification of release 1.0.

* The SRAMs have typical-corner timing views and power figures only. Their timing is derated by 10%, and paths through them, power and static IR drop are estimates.
* The kit's extraction rules hold one process model, so cse_slow.spef and cse_fast.spef contain the same extraction.
* The DRC deck ran on 108 of the die's 539 windows, as the sign-off command draws them. 55,524 markers in 15 rules that stock blocks also break were not judged.
* clk_core meets its 350 ps insertion delay with 1.7 ps to spare, not the 20 ps that was sought (clock tree run 4, route run 5). The figure is the layout tool's timer on sign-off's parasitics. The open timer that sign-off uses reads every clock sink 9.4 ps later (357.7 ps), because it carries the slew of the constant test-mode input of the root multiplexer into the next gate. The Liberty views carry the layout tool's latency, and the stand-alone constraints and their latency table the open timer's.
* In test mode a core reset holds the phase counter and stops clk_half and clk_quarter while it lasts, and it ends at once, so the registers of the divided domains never see it. The test-mode run checks only what the core domain holds after such a reset.
* The testbench runs clk_ring at 10 ns and at 2.5 ns while it loads settings or reads candidate records. The ring crossing is not simulated at other ratios of clk_ring to clk_quarter.
* A core reset close to a clk_quarter edge is not simulated. The 24-cycle peak latency and the bank separation are checked by RTL assertions, not by the testbench. The time from reset release to engine ready (about 1,100 core cycles) and the ring forwarding latency are not checked against a number.
* The bench runs take 50 to 60 s together, over the 40 s that the sign-off command asks for. Streaming the cases' samples at 7.68 Msps takes 1,565 of their 1,923 simulated microseconds, and only shorter cases would bring them under 40 s.
* Three mutants of the all-module draw survive (the transform datapath enable, the scan output gate 12, a reset write of the scheduler's slot reference table) and four of the control draw, as the Cell Search Engine Verification lists them with their evidence. The logic proof of run r1 left 243 of 71,041 compare points (the replica delay registers of group B) to 20,000 random cycles.
* The spare cells lie within 35 um of every cell at placement. The port buffers that the clock-tree stage adds at the west edge lie up to about 45 um from a group.
* LANES is 64, the lowest value that sustains 7.68 Msps with two estimator lanes in each group. One estimator pair shared by both groups would allow 62 lanes at the same rate and about 1% fewer cells. This is open, because it changes the frozen RTL (Cell Search Engine Specification, section 4.4).

4 Release 1.0.1
===============

4.1 Change
----------

On the 1.0 layout the open timer, which the sign-off command runs, read clk_core at 357.7 ps at SS, over its 350 ps limit, and every clock sink 9.4 ps later than the layout tool's timer. It carried the 108 to 142 ps slew of the constant select net at the root multiplexers' B pins into the gates' outputs, while the layout tool's timer gives a constant net no slew. The Liberty views and the stand-alone constraints therefore gave latencies 9.4 ps apart.

Release 1.0.1 adds a BUFx6f and a BUFx12f beside the root multiplexers before the functional select pins of both multiplexers, and another such pair before their test select pins. The change file eco/cse_1_0_1.eco runs on the 1.0 database, so the RTL and the layout scripts of 1.0 are unchanged and ``make`` rebuilds both databases (the 1.0 DEF byte for byte). Four cells were added and six nets routed again, with no router violation, and no cell was resized, removed or moved (eco run 2, commit f7a2e3d). The hand-off views in handoff/ are those of 1.0.1.

4.2 Sign-off
------------

signoff/cse_1_0_1.toml signs off 1.0.1 with the block's limits, a frozen table that keeps the logic, ports, pins, pin order, outline, placement and clock tree of the 1.0 layout, and goals of at most four added cells and six rerouted nets with none resized, removed or moved. ``make signoff`` signs off the 1.0 database (signoff/cse.toml) and then the 1.0.1 change.

Runs s5 and s6 ran ``make signoff`` with ``--record`` from a clean checkout with an empty build folder (s6 on the same build), and both lost the 1.0.1 command to the machine's memory limit while the two configurations ran side by side. The target now runs the configurations one after the other. Run s7 signed off the 1.0.1 configuration alone on that build with ``--record``, which wrote its rows of runs/signoff.csv, and run s8 did the same for the 1.0 configuration, whose rows it rewrote unchanged (recorded in the runs/ folder).

Run s9, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout with an empty build folder, gave SIGNOFF PASS for the 1.0 configuration. On 1.0.1 the workload run on the final netlist, which gives the activity for power and IR drop, had no verdict after its 40 minute time-out, so power, IR drop and the record's power figure failed while every other check passed. Both configurations now double every time-out (patience = 2).

Run s10 is the same command on a clean checkout of 89aceeb, which holds the record, with an empty build folder. In 3 hours 6 minutes it rebuilt both databases, built the hand-off views (equal to the committed ones but for the time stamps of the GDS and SPEF) and passed their test and the own checks, and ran the command with the release bars on both configurations. Each compared every recorded figure with runs/signoff.csv (16 of 16 items), and the workload runs took 2,281 s and 2,359 s of their 4,800 s. Its verdicts are these.

::

   SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cse_1_0_1: 31 passed; not applicable: antenna, levels, faults

The main figures are given below.

.. table:: Main figures of release 1.0.1

   ===================================  =====================  ========================================  ============
   Figure                               Limit                  Measured                                  Run
   ===================================  =====================  ========================================  ============
   Setup, SS, func                      none negative          +92.1 ps                                  s10
   Hold, FF, func and shift             none negative          +6.7 ps                                   s10
   clk_core insertion delay, SS         350 ps                 348.6 ps (open timer), 348.3 ps           s10
   Divided clocks' insertion delay, SS  420 ps                 381.4 ps (clk_half), 339.7 ps             s10
   The two timers, latest sinks         1 ps                   0.23 ps at most                           s10
   Skew within a domain, SS and FF      80 ps                  55.9 ps (clk_half, SS)                    s10
   Change against 1.0                   four cells, six nets   4 added, 6 rerouted, frozen 7 of 7        s10
   Power, run test=workload, TT         reported               88.9 mW, estimate                         s10
   Static IR drop, per rail             2.5%                   1.49% (VDD), 1.45% (VSS), estimate        s10
   Gate simulation, equivalence         pass                   16 of 16, 6 of 6                          s10
   DRC and LVS                          pass                   3 of 3, 7 of 7                            s10
   Hand-off views rebuilt               equal                  6 of 6                                    s10
   ===================================  =====================  ========================================  ============

4.3 Known Limits
----------------

The limits of section 3 hold for 1.0.1, with these changes.

* The clock insertion delay limits are met in both timers, and the two lie within 0.23 ps of each other on the latest sink of every clock. The open timer is the later by 0.1 to 0.2 ps, because the select pins are driven at about 10 ps of slew against the clock's 11 ps and their arc's table is slightly slower. clk_core meets its limit with 1.4 ps to spare in the later timer, not the 20 ps that was sought.
* The six mutant survivors that were called equivalent by reading are proved equivalent on their units (8, 31, 97 and 101 by k-induction with an invariant, 30 by a combinational proof), mutant 90 only for resets of two cycles or more, as the reset generator gives in functional mode. A reset of one cycle, which only the reset ports in test mode can give, is undecided for mutant 90 (Cell Search Engine Verification, section 4.3).
* The GDS and SPEF that a rebuild writes differ from the hashes in handoff/MANIFEST in their time stamps only. KLayout's layout comparison found the rebuilt GDS of run s9 equal to that of run s5 in every cell and shape.

5 Release 1.1
=============

5.1 Change
----------

DROP_COUNT saturates at 0xFFFF, and in revision 1 of the register map only a core reset clears it, so after a long overload the host could measure overruns again only by a core reset, which also clears the measurements, the combining slots and the peak hold. Revision 2 adds a clear of DROP_COUNT by a CONTROL write with bits 1 and 2 set, in which the quarter period of the clear gives the count its own drops, and IDENTITY reads 0x0C5E0002 with the block code in bits 31:16 and the revision in bits 15:0 (Cell Search Engine Interface, sections 3, 6.3 and 10). A driver written for revision 1 runs unchanged. The Cell Search Engine Integration Notes, section 6.1, say how a host tells the revisions apart.

The RTL, testbench, unit tests and model of revision 2 are one patch, eco/cse_1_1.patch, which ``make rev2`` applies to a copy in build/rev2, so that rtl/, tb/, tests/ and model/ stay at revision 1 and ``make`` still rebuilds and signs off 1.0 and 1.0.1. The change file eco/cse_1_1.eco, written by scripts/eco_1_1.py from the 1.0.1 netlist and DEF, rewires 23 spare cells of the three groups nearest the change on the 1.0.1 database: 16 AO22 and AOI21 cells before the DROP_COUNT registers, a NOR2, a NAND2, a buffer and an inverter for the clear, and a NAND2 and two AO22 cells before read data bits 0 and 1 for IDENTITY. No cell was added, removed, resized or moved, the stage routed 65 nets again with no router violation, and the router also moved the wires of two neighbouring nets (eco run 3, commit ca396cf). The hand-off views in handoff/ are those of 1.1, and those of 1.0.1 stand in handoff/1.0.1.

5.2 Sign-off
------------

signoff/cse_1_1.toml signs off 1.1 with the block's limits, the revision 2 design file (design_1_1.json) and the revision 2 synthesis as the reference netlist, so that equivalence proves the rewired netlist against that synthesis and the logic check against the revision 2 RTL. Its frozen table keeps the base layers, placement, clock tree, ports, pins, pin order and outline of the 1.0.1 layout, and its goals allow no added, removed, resized or moved cell and 67 rerouted nets. ``make signoff`` rebuilds the three layouts, writes the 1.1 change file again and compares it, builds the 1.1 hand-off views and signs off 1.1 with the own checks and the hand-off test. ``make signoff-1-0`` signs off 1.0 and 1.0.1 on revision 1.

Run s11, ``signoff run signoff/cse_1_1.toml -j 12 --record`` on the build of eco run 3 (commit c70badf, 1 hour 24 minutes), gave SIGNOFF PASS with 30 checks passed and wrote the record of 1.1 in runs/signoff.csv.

::

   SIGNOFF PASS cse_1_1: 30 passed; not applicable: antenna, levels, faults, record

Run s12, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 5cf617b, which holds that record, with an empty build folder, took 2 hours. It rebuilt the three layouts (the 1.1 netlist and DEF equal those of eco run 3), wrote the change file again equal to the committed one, built the hand-off views (equal to the committed ones but for the time stamps of the GDS and SPEF) and passed their test and the own checks, and ran the command with the release bars, which compared every recorded figure (16 of 16).

::

   SIGNOFF PASS cse_1_1: 31 passed; not applicable: antenna, levels, faults

Run s13, ``make signoff-1-0 SIGNOFF_FLAGS=--release`` on a clean checkout of 8902f0b with an empty build folder, took 2 hours 52 minutes. With the scripts of 1.1 it rebuilt the three layouts byte for byte, built the 1.0.1 hand-off views into the build folder and compared them with handoff/1.0.1 (6 of 6 equal), passed their test and the own checks, and signed off 1.0 and 1.0.1 on revision 1 with the release bars, each comparing its 16 recorded figures.

::

   SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cse_1_0_1: 31 passed; not applicable: antenna, levels, faults

The main figures are given below.

.. table:: Main figures of release 1.1

   ===================================  =====================  ========================================  ============
   Figure                               Limit                  Measured                                  Run
   ===================================  =====================  ========================================  ============
   Setup, SS, func                      none negative          +24.0 ps                                  s11
   Hold, FF, func and shift             +5 ps                  +6.7 ps                                   s11
   Paths through the rewired spares     none negative          +23.7 ps setup (SS), +50.6 ps hold (FF)   eco 3
   clk_core insertion delay, SS         350 ps                 348.6 ps (open timer), 348.3 ps           eco 3
   The two timers, latest sinks         1 ps                   0.23 ps at most                           eco 3
   Change against 1.0.1                 metal only             0 cells added, removed, resized or        s11
                                                               moved, 67 nets, frozen 7 of 7
   Equivalence, logic against the RTL   pass                   6 of 6, 7 of 7 (revision 2)               s11
   Bench and gate simulation            pass                   14 of 14, 18 of 18 (nine runs)            s11
   Mutants, all and control             85% and 70%            27 of 30, 16 of 20                        s11
   Power, run test=workload, TT         reported               88.9 mW, estimate                         s11
   Static IR drop, per rail             2.5%                   1.49% (VDD), 1.45% (VSS), estimate        s11
   DRC and LVS                          pass                   3 of 3, 7 of 7                            s11
   Hand-off views rebuilt               equal                  6 of 6                                    s11
   ===================================  =====================  ========================================  ============

5.3 Known Limits
----------------

The limits of sections 3 and 4.3 hold for 1.1, with these changes.

* The worst setup slack of clk_core at SS is +24.0 ps on the path of the drop decision to drop_count[11], whose last stages are a spare AO22x1 19.6 um from its register and the wires to and from it (1.0.1: +92.1 ps).
* The three spare groups nearest the ingress and the register block have no AO22 or AOI21 left. A later change there takes its spares from groups 36 to 45 um away.
* The change file's connections touch 65 nets, and the detailed router moved two more, so the goal on rerouted nets is 67.
* The project's own equivalence job ended without an answer on the routed 1.1 netlist after about 20 minutes, finding no pairing of the registers, as it did on the routed 1.0.1 netlist. Sign-off's equivalence with the revision 2 synthesis and its logic check against the revision 2 RTL prove the 1.1 netlist.
* Run drop_clear runs clk_ring at exactly four clk_core periods so that the clear's quarter edge falls on the same core cycle in every trial. The other runs keep 10 ns.

6 Release 1.2
=============

6.1 Change
----------

Releases 1.0 to 1.1 share five faults at the ports, each on a legal input. Two cells of different primary sequences whose blocks overlap (cells 400 and 599, 5 samples apart) were not served in turn when the chain was idle, and the weaker was dropped late in every burst. A fifth cell that needed a slot closed and sent every filling slot, not only the oldest. The raised threshold of a primary sequence lasted PEAK_HOLD + 1 windows. A ring read of the replica memory was not performed while samples came every 128 core cycles or faster, so the ring answered every other access not ready until the stream stopped. A ring write whose frame ended as a core reset of a few cycles began could be performed after the reset.

Release 1.2 mends all five in both revisions of the register map, in the RTL, the reference model and the documents (Cell Search Engine Interface, sections 7.2 to 7.4 and 9, and the Control and Array Unit Specifications). The mends add 29 registers, so 1.2 is a new layout of revision 2 in the outline of RTL freeze and with the signal pins of 1.0 to 1.1, shape for shape, so that its abstract equals theirs (route run 6, commit 585257c). The clock-tree stage now inserts the select drivers of 1.0.1 itself and closes the insertion delay with margin, and the release change file eco/release_1_2.eco resizes one clock gate copy. The change files of 1.0 to 1.1 are kept but not built (eco/README.rst). The register map is revision 2, as in 1.1, and IDENTITY reads 0x0C5E0002. The bench checks the five rules in runs scheduling and ring_access, and the sign-off configuration plants each fault again and requires its run to fail (runs/rtl_1_five_faults.rst). The hand-off views in handoff/ are those of 1.2, with those of 1.1 in handoff/1.1 and of 1.0.1 in handoff/1.0.1.

6.2 Sign-off
------------

signoff/cse_1_2.toml signs off 1.2 with the block's limits, the revision 2 design file (design_1_1.json) and the revision 2 synthesis as the reference netlist. It freezes nothing, because every cell is placed again, and its fault table holds the five faults. ``make signoff`` rebuilds the layout, builds the hand-off views and signs off 1.2 with the own checks and the hand-off test.

Run s15, ``signoff run signoff/cse_1_2.toml -j 12 --record`` on the build of route run 6 (commit 7cdd741, 00:53 to 02:18 UTC on 2026-12-23, 1 hour 25 minutes), gave SIGNOFF PASS with 30 checks passed, the five planted faults caught, and wrote the record of 1.2 in runs/signoff.csv. No release run of 1.2 has been made.

::

   SIGNOFF PASS cse_1_2: 30 passed; not applicable: frozen, antenna, levels, record

The main figures are given below.

.. table:: Main figures of release 1.2

   ===================================  =====================  ========================================  ============
   Figure                               Limit                  Measured                                  Run
   ===================================  =====================  ========================================  ============
   Setup, SS, func                      none negative          +54.8 ps                                  s15
   Hold, FF, func and shift             +5 ps                  +6.5 ps (func), +3.3 ps (shift)           s15
   clk_core insertion delay, SS         350 ps                 339.8 ps (later timer)                    route 6
   Divided clocks' insertion delay, SS  420 ps                 351.7 ps (clk_half), 334.5 ps             route 6
   The two timers, latest sinks         1 ps                   0.10 ps at most                           route 6
   Skew within a domain, SS and FF      80 ps                  62.7 ps (clk_half, SS)                    route 6
   Signal pins                          as 1.0 to 1.1          318 of 318, abstract unchanged            route 6
   Equivalence, logic against the RTL   pass                   6 of 6, 7 of 7 (revision 2)               s15
   Bench and gate simulation            pass                   16 of 16, 22 of 22 (eleven runs)          s15
   Planted faults                       each caught            5 of 5                                    s15
   Coverage, lines and branches         90% each               98.6%, 96.9%                              s15
   Mutants, all and control             85% and 70%            28 of 30, 16 of 20                        s15
   Power, run test=workload, TT         reported               88.3 mW, estimate                         s15
   Static IR drop, per rail             2.5%                   1.50% (VDD), 1.45% (VSS), estimate        s15
   DRC and LVS                          pass                   3 of 3, 7 of 7                            s15
   Hand-off views rebuilt               equal                  6 of 6                                    s15
   ===================================  =====================  ========================================  ============

6.3 Known Limits
----------------

The limits of sections 3, 4.3 and 5.3 hold for 1.2, except those of the spare-cell change of 1.1, with these changes.

* clk_core meets its insertion delay limit with 10.2 ps to spare in the later timer (339.80 ps), after the release change file resized one clock gate copy, and the two timers lie within 0.10 ps. With the frozen pins the tree came out 17.5 ps later than with the flow's own pins, and the same scripts landed up to about 4 ps apart between trials on one netlist.
* The worst setup slack of clk_core at SS is +54.8 ps, in the peak unit's magnitude (u_peak.absolute[146] to magnitude[89]). Hold at FF in shift mode is +3.3 ps (scan_in[0] to u_clkgen.core_enable/SI), below the +5 ps aim.
* Case 1 with the positions swapped, case 2 with a frame phase (checked by the control unit test), replica reads in a stream at 7.68 Msps with the search running, and short resets during ring reads are not run by the bench.
* The bench has ten runs on revision 1 and eleven on revision 2, which took 73 s together in run s15, over the 40 s that the sign-off command asks for.

7 Release 1.3
=============

7.1 Change
----------

Release 1.2 served two cells of different primary sequences whose blocks overlap in every burst in turn only when their blocks ended within PEAK_HOLD + 4 samples of each other. Farther apart, the cell whose block ends first found the chain idle and was admitted in every burst, and the other was dropped late in every burst, so it was never identified or measured (cells 599 and 400 with blocks 34 samples apart, and every distance from 18 to 398 samples).

Release 1.3 adds the turn list to the scheduler (Control Unit Specification, section 2.5). A candidate that reaches the queue while the chain runs and is dropped late enters the list, and in the next burst a candidate that ends within its reach before it, and was served more recently, yields to it. The two cells then alternate at any distance at which the chain can take only one of them, the one that ends first in the first burst. The admission wait of 1.2 stays, so blocks within its distance are still chosen together and the stronger is served first. The Cell Search Engine Interface, section 7.3, states the rule without the distance bound again. The mend is the same in both revisions of the register map and in the reference model, and it adds 309 registers (runs/rtl_2_turn_list.rst).

Release 1.3 is therefore a new layout of revision 2 (route run 7, commit ce71997), with the outline of RTL freeze, the signal pins of releases 1.0 to 1.2 shape for shape and the layout scripts of 1.2. Its tree meets the insertion delay targets without the gate resize of 1.2, so the release change file eco/release_1_3.eco holds the timing repairs only, which changed nothing, and eco/release_1_2.eco is kept but not built (runs/route_7_release_1_3.rst). The register map is revision 2, and IDENTITY reads 0x0C5E0002. The bench checks the rule in run admission_order, parts alternation_far and stronger_later, and the sign-off configuration plants the fault again. The hand-off views in handoff/ are those of 1.3, with those of 1.2 in handoff/1.2.

7.2 Sign-off
------------

signoff/cse_1_3.toml signs off 1.3 with the block's limits, the revision 2 design file and the revision 2 synthesis as the reference netlist, with no frozen table and with six planted faults. It triples the tools' time-outs for the gate simulation of the final netlist.

Run s16, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of a1cc416 with an empty build folder, rebuilt the layout and the hand-off views, passed the own checks and the hand-off test, and gave 28 checks passed with gatesim failed: run scheduling, which then held the two new parts (2,490 us simulated), gave no verdict within 20 minutes on the final netlist. The parts moved to run admission_order (commit 06b9459). Run s17 is the same command on a clean checkout of 06b9459 with an empty build folder.

Run s17 gave SIGNOFF PASS cse_1_3 with 29 checks passed (lock, frozen, antenna, levels and record had nothing to judge) and wrote the figures of cse_1_3 to runs/signoff.csv. Setup at SS is +53.2 ps and hold at FF +5.9 ps, 36 of 36 slack items pass, the bench passed 17 of 17 items with the twelve runs, the gate simulation 24 of 24, and the six planted faults were caught, turn_yield and admission_wait by run admission_order. Coverage is 98.66% of lines and 96.89% of branches, and 27 of 30 and 16 of 20 mutants were caught, with survivors 8, 30, 31, 91, 98, 101 and 102. Static IR drop is 1.44% (VDD) and 1.36% (VSS), and power 88.72 mW on run workload at TT, both estimates. Run s18, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 2bf818f, which holds that record, with an empty build folder, took 1 hour 40 minutes. It rebuilt the layout and the views with the same figures and gave SIGNOFF PASS cse_1_3 with 30 checks passed, the record check among them with 16 of 16 figures within their bounds.

7.3 Known Limits
----------------

The limits of section 6.3 hold for 1.3, with these changes.

* clk_core's insertion delay is 326.4 ps at SS (later timer), 23.6 ps inside its limit, and clk_half's skew at SS is 37.9 ps.
* Hold at FF is +5.9 ps in both modes, at an SRAM data input (u_sample_buffer.g_bank[3].u_bank.u_macro/wd_in[0]). The shift-mode hold from scan_in[0] is +21.1 ps.
* Survivor 31 of the mutant draw (a reset write of the scheduler's slot reference table) survives on revision 2 as on revision 1. Its unit proof, which passed on release 1.2, did not end on the larger scheduler of 1.3 in 1,200 s (run pm12), nor in 5,400 s with either of two engines (run pm12b), and is undecided.
* The turn list has four entries, so a fifth refused timing in one burst is not entered. Of three overlapping timings, the model serves the earliest in half the bursts and the other two in a quarter each. A candidate that yields to a timing that does not come again loses its burst.
* No test reaches a refused timing whose block wraps past the burst boundary, the reach limit of 4,095 samples, a full turn list or a burst end in the same quarter cycle as an admission.
* The bench has eleven runs on revision 1 and twelve on revision 2, the most that the sign-off command allows, and they take over the 40 s that it asks for.

8 Release 1.4
=============

8.1 Change
----------

Release 1.3 let a candidate yield to a listed timing that lay at most a reach after it, where the reach was the refused candidate's distance from the candidate in the chain when it arrived, compared exactly. Two overlapping cells whose blocks moved by a sample between bursts were then not served in turn (cells 599 and 400, 34 samples apart, with 599 served in three of four bursts), and a cell whose block ended 700 samples before an overlapping pair yielded although its own chain refused nothing, and lost one burst in every two or three (cell 867 before cells 599 and 400).

In release 1.4 a candidate yields when a listed timing of another candidate, served longer ago, ends at most 650 samples after it (Control Unit Specification, section 2.5). The bound took the chain's end as at most 900 samples after the admitted end sample, so that it refused a timing that ended less than 644 samples later, and added the 7 samples by which a timing can move between bursts. The chain in fact ends up to 924.5 samples after the admitted end sample at 7.68 Msps (section 9). The Cell Search Engine Interface, section 7.3, states the rule. The mend is the same in both revisions of the register map and in the reference model, and it removes the reach of the queue and turn-list entries, 144 registers (runs/rtl_3_yield_bound.rst).

Release 1.4 is therefore a new layout of revision 2 (route run 8, commit be973bd), with the outline of RTL freeze, the signal pins of releases 1.0 to 1.3 shape for shape and the layout scripts of 1.3. The release change file eco/release_1_4.eco holds the timing repairs only, which changed nothing, and eco/release_1_3.eco is kept but not built (runs/route_8_release_1_4.rst). The register map is revision 2, and IDENTITY reads 0x0C5E0002. The bench checks the rule in part moving_ends of run fairness and part earlier_cell of run admission, and the sign-off configuration plants a fault that lets a candidate yield however far away. The hand-off views in handoff/ are those of 1.4, with those of 1.3 in handoff/1.3.

8.2 Sign-off
------------

signoff/cse_1_4.toml signs off 1.4 with the block's limits, the revision 2 design file and the revision 2 synthesis as the reference netlist, with no frozen table and with seven planted faults.

Run s19, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of f06e23c with an empty build folder, from 16:23 to 18:30 UTC on 2026-12-23, rebuilt the layout and the hand-off views, passed the own checks and the hand-off test, and gave SIGNOFF PASS cse_1_4 with 29 checks passed (lock, frozen, antenna, levels and record had nothing to judge). It wrote the figures of cse_1_4 to runs/signoff.csv. Setup at SS is +101.4 ps and hold at FF +7.6 ps, 36 of 36 slack items pass, the bench passed 17 of 17 items, the gate simulation 24 of 24, and the seven planted faults were caught, yield_far by run admission. Coverage is 98.66% of lines and 96.93% of branches, and 27 of 30 and 16 of 20 mutants were caught, with survivors 8, 30, 31, 91, 98, 101 and 102. Static IR drop is 1.49% (VDD) and 1.44% (VSS), and power 88.94 mW on run workload at TT, both estimates. Run s20, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of c534075, which holds that record, with an empty build folder, took 2 hours 10 minutes. It rebuilt the layout and the views with the same figures and gave SIGNOFF PASS cse_1_4 with 30 checks passed, the record check among them with 16 of 16 figures within their bounds.

8.3 Known Limits
----------------

The limits of section 7.3 hold for 1.4, with these changes.

* clk_core's insertion delay is 343.6 ps at SS (later timer), 6.4 ps inside its limit.
* Hold at FF is +7.6 ps in both modes, at an SRAM data input (u_sample_buffer.g_bank[2].u_bank.u_macro/wd_in[32]).
* Two overlapping cells whose blocks end 651 to 667 samples apart are not served in turn at 7.68 Msps: the chain refuses the later block, and the earlier candidate does not yield to it, so the later cell is dropped in bursts running. At one sample every 128 core cycles the range reaches 722 samples. Release 1.5 mends this (section 9).
* A choice that starts in the quarter cycle in which the only waiting candidate expires sends that candidate's drop report twice, and ADMIT_COUNT counts it twice. Release 1.5 mends this (section 9).
* A candidate that ends about 645 to 650 samples before a listed timing can yield although its chain would not have refused that timing, and it then loses that burst. No test reaches that band.
* The reach limit of 4,095 samples is gone. The other limits of the turn list stay: four entries, the shares of three overlapping timings, a yield to a timing that does not come again, and no test of a refused block that wraps past the burst boundary, a full list or a burst end in the quarter cycle of an admission.
* Survivor 31 of the mutant draw is undecided on the scheduler of 1.4 too. Its proof did not end in 1,200 s, with bounded model checking clean to frame 15 (run pm13).
* The delivered shift-mode constraints give a setup slack at SS 1.6 ps above that of the sign-off command, which was not traced.

9 Release 1.5
=============

9.1 Change
----------

Release 1.4 took the chain's end as at most 900 samples after the admitted end sample. The chain is free up to 924.5 samples after it at 7.68 Msps, because its symbol 3 load waits for the broadcast-channel unit's symbol 1 step, which takes 10,266 + 108 i_SSB half cycles (Chain Unit Specification, section 5.3). Two overlapping cells whose blocks ended 651 to 667 samples apart were therefore not served in turn: the chain refused the later block, and the earlier candidate did not yield to a timing more than 650 samples after it, so the later cell was dropped in bursts running. A choice that started in the quarter cycle in which the only waiting candidate expired also acted on that candidate after it had left the queue, and sent its drop report twice.

In release 1.5 the scheduler takes the chain's end as 925 samples (CHAIN_SPAN), so a candidate yields to a listed timing of another candidate, served longer ago, that ends at most 675 samples after it (Control Unit Specification, section 2.5), and a cell 700 samples before an overlapping pair still never yields. A choice whose scan finds no candidate ends without acting. The rule holds for input at 7.68 Msps or slower, and the Cell Search Engine Interface, section 7.3, states what faster input does. The mends are the same in both revisions of the register map and in the reference model, and they change no register (runs/rtl_4_chain_end.rst).

Release 1.5 is therefore a new layout of revision 2 (route run 9, commit 7571cf6), with the outline of RTL freeze, the signal pins of releases 1.0 to 1.4 shape for shape and the layout scripts of 1.4. The release change file eco/release_1_5.eco holds the timing repairs only, which changed nothing, and eco/release_1_4.eco is kept but not built (runs/route_9_release_1_5.rst). The register map is revision 2, and IDENTITY reads 0x0C5E0002. The bench checks the mends in part yield_reach of run ring_access and part drop_once of run ring_forward, and the sign-off configuration plants both faults again. The hand-off views in handoff/ are those of 1.5, with those of 1.4 in handoff/1.4.

9.2 Sign-off
------------

signoff/cse_1_5.toml signs off 1.5 with the block's limits, the revision 2 design file and the revision 2 synthesis as the reference netlist, with no frozen table and with nine planted faults.

Run s21, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of da828b9 with an empty build folder, from 23:15 UTC on 2026-12-25 to 01:44 UTC on 2026-12-26, rebuilt the layout and the hand-off views, passed the own checks and the hand-off test, and gave SIGNOFF PASS cse_1_5 with 29 checks passed (lock, frozen, antenna, levels and record had nothing to judge). It wrote the figures of cse_1_5 to runs/signoff.csv. Setup at SS is +99.8 ps, hold at FF +8.0 ps in mode func and +5.4 ps in mode shift, 36 of 36 slack items pass, the bench passed 17 of 17 items, the gate simulation 24 of 24, and the nine planted faults were caught, yield_short by run ring_access and stale_choice by run ring_forward. Coverage is 98.66% of lines and 96.93% of branches, and 27 of 30 and 16 of 20 mutants were caught, with survivors 8, 30, 31, 91, 98, 101 and 102. Static IR drop is 1.49% (VDD) and 1.44% (VSS), and power 88.32 mW on run workload at TT, both estimates (runs/signoff_9_release_1_5.rst). Run s22, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of dcca6fd, which holds that record, rebuilt the layout with the same figures and had passed 25 checks when it was stopped without a verdict, before its gate simulation had ended.

9.3 Known Limits
----------------

The limits of section 8.3 hold for 1.5, with these changes.

* clk_core's insertion delay is 341.1 ps at SS (later timer), 8.9 ps inside its limit.
* Hold at FF is +8.0 ps in mode func and +5.4 ps in mode shift, at the scan input of u_ring_node.ring_out_data[1] from scan_in[15].
* The overlapping cells 651 to 667 samples apart and the repeated drop report of section 8.3 are mended. A candidate that ends about 645 to 675 samples before a listed timing can yield although its chain would not have refused that timing, and it then loses that burst. No test reaches that band.
* The turn rule holds for input at 7.68 Msps or slower, while no block waits for a free LLR slot, no combine waits behind a send of its slot and the report port takes the reports in time. At one sample every 128 core cycles the chain is free up to 978.8 samples after the end sample, and two overlapping cells 676 to 722 samples apart are not served in turn when the chain refuses the later block. In a simulation at that rate cells 599 and 400 690 samples apart lost cell 400 in all five bursts, and 700 or 715 apart both were served in every burst.
* Bench part drop_once meets the quarter cycle of the expiry only with its present chain timing. Four to twelve core cycles later, the scheduler of 1.4 passed it.
* Survivor 31 of the mutant draw is undecided on the scheduler of 1.5 too. Its proof did not end in 1,200 s, with bounded model checking clean to frame 12 (run pm14).
* The delivered shift-mode constraints now agree with the sign-off command within 0.01 ps.

