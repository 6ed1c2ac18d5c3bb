===============================================
Route run 9: new layout of release 1.5
===============================================

1. Layout
=========

Release 1.5 is a new layout of revision 2 with the scheduler of RTL run 4, whose synthesis has the registers of 1.4 and 172 fewer cells. The scripts, the outline of RTL freeze (8,988 sites by 360 rows, die 489.672 x 101.52 um) and the signal pins of releases 1.0 to 1.4 from flow/frozen_pins.tcl are those of route run 8. ``make route`` ran on the tree of commit 7571cf6 with 4 threads, from 22:34 to 22:42 UTC on 2026-12-25. Synthesis gave 101,533 standard cells and 13 SRAMs, with 23,512 registers (101,705 and 23,512 for release 1.4).

The worst clk_core setup slack was -210.0 ps after detailed placement, 214 failing endpoints (-84.0 ps and 201 for route 8). The repair after the clock tree inserted 591 buffers and 2,191 hold buffers and resized 28,011 cells, and the gate after routing read +65.0 ps setup and +9.3 ps hold. Global routing ended with 40 gcell edges over the adjusted capacity by one track each, all with free tracks, and the detailed router with 0 violations. The release change file eco/release_1_5.eco holds only the timing repairs, as those of 1.3 and 1.4 do, and changed nothing on this layout, so the released layout equals the final stage.

2. Results
==========

The project's checks ran on the released layout with the open extractor's parasitics (``make own-checks`` with CHECK_LAYOUT, CHECK_SPEF, SCAN_NETLIST and RESET_NETLIST set to the release stage and RESET_DESIGN to design_1_1.json), and ``make check-floorplan`` on its placement. All passed. The table compares them with route run 8.

.. table:: Route run 9 (tree of 7571cf6) against route run 8 (be973bd)

   ===========================================  =====================  =====================
   Figure                                       Route 9                Route 8
   ===========================================  =====================  =====================
   Setup WNS, SS, layout tool's extraction      +97.5 ps               +97.4 ps
   Hold WNS, FF, layout tool's extraction       +7.8 ps                +7.3 ps
   Setup and hold in the release change file,   +92.1 ps, +4.3 ps      +95.7 ps, +7.3 ps
   open extractor                               (shift, FF)
   clk_core insertion delay, SS, later timer    341.06 ps              343.59 ps
   clk_half, clk_quarter insertion delay, SS    340.30 ps, 329.28 ps   350.17 ps, 333.35 ps
   The two timers on the latest sinks           0.07 ps apart at most  0.08 ps apart at most
   Skew, SS (core, half, quarter)               38.7, 23.4, 40.1 ps    51.9, 43.1, 39.0 ps
   Skew, FF (core, half, quarter)               30.9, 19.9, 27.9 ps    34.5, 31.8, 24.7 ps
   Crossings, worst setup (SS) and hold (FF)    +153.6 ps, +14.2 ps,   +101.7 ps, +11.4 ps
                                                both core to quarter
   Global route, edges over the adjusted        40, all with free      9, all with free
   capacity                                     tracks                 tracks
   Router violations                            0                      0
   Cells                                        114,656                115,895
   Utilization after routing                    54.6%                  54.8%
   SLVT share of cells                          4.4%                   4.0%
   Scan chains                                  16 shift through       16 shift through
   Four-state reset check                       pass                   pass
   ===========================================  =====================  =====================

The hand-off views were built from this layout (``make handoff-commit`` with LAYOUT_RUN route 9 and LAYOUT_COMMIT 7571cf6) and committed with the views of 1.4 moved to handoff/1.4 (commit 193317c). The LEF equals that of 1.4. The stand-alone constraints read alone agreed with the working ones in 66 figures within 2.0 ps, and the open timer gave setup +99.85 ps at SS (clk_core, u_correlator.job_operands[15]) and hold +7.99 ps at FF in mode func and +5.39 ps in mode shift (u_ring_node.ring_out_data[1], scan input) on the delivered netlist and parasitics.

3. Not Checked
==============

* The project's equivalence job was not run on the routed netlist. Sign-off's equivalence and logic checks prove it.
