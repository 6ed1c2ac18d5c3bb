===============================================
Route run 8: new layout of release 1.4
===============================================

1. Layout
=========

Release 1.4 is a new layout of revision 2 with the yield rule of RTL run 3. The rule takes the reach out of the queue and turn-list entries, 144 registers fewer than release 1.3, and a netlist change of that size is no ECO for spare cells. The scripts, the outline of RTL freeze (8,988 sites by 360 rows, die 489.672 x 101.52 um) and the signal pins of releases 1.0 to 1.3 from flow/frozen_pins.tcl are those of route run 7. ``make route`` ran on commit be973bd with an empty build folder and 4 threads, from 16:01 to 16:08 UTC on 2026-12-23. Synthesis gave 101,705 standard cells and 13 SRAMs, with 23,512 registers (101,828 and 23,656 for release 1.3).

The placement started closer to timing than that of 1.3, with a worst clk_core setup slack of -84.0 ps after detailed placement (-442.9 ps for 1.3), 201 failing endpoints. The repair after the clock tree inserted 730 buffers and 2,995 hold buffers and resized 23,849 cells. Global routing ended with 9 gcell edges over the adjusted capacity, none short of tracks, and the detailed router with 0 violations. The release change file eco/release_1_4.eco holds only the timing repairs, as that of 1.3 does, and changed nothing on this layout, so the released layout equals the final stage.

2. Results
==========

The project's checks ran on the released layout with the open extractor's parasitics (``make own-checks`` with CHECK_LAYOUT, CHECK_SPEF, SCAN_NETLIST and RESET_NETLIST set to the release stage and RESET_DESIGN to design_1_1.json), and ``make check-floorplan`` on its placement. All passed. The table compares them with route run 7.

.. table:: Route run 8 (commit be973bd) against route run 7 (ce71997)

   ===========================================  =====================  =====================
   Figure                                       Route 8                Route 7
   ===========================================  =====================  =====================
   Setup WNS, SS, layout tool's extraction      +97.4 ps               +47.1 ps
   Hold WNS, FF, layout tool's extraction       +7.3 ps                +6.7 ps
   Setup and hold in the release change file,   +95.7 ps, +7.3 ps      not recorded
   open extractor
   clk_core insertion delay, SS, later timer    343.59 ps              326.43 ps
   clk_half, clk_quarter insertion delay, SS    350.17 ps, 333.35 ps   356.69 ps, 324.27 ps
   The two timers on the latest sinks           0.08 ps apart at most  0.13 ps apart at most
   Skew, SS (core, half, quarter)               51.9, 43.1, 39.0 ps    41.4, 37.9, 23.5 ps
   Skew, FF (core, half, quarter)               34.5, 31.8, 24.7 ps    27.9, 28.4, 17.9 ps
   Crossings, worst setup and hold              +101.7 ps (core to     +127.8 ps, +17.1 ps
                                                half, SS), +11.4 ps
                                                (core to quarter, FF)
   Global route, edges over the adjusted        9, all with free       9, all with free
   capacity                                     tracks                 tracks
   Router violations                            0                      0
   Cells                                        115,895                115,413
   Utilization after routing                    54.8%                  54.9%
   SLVT share of cells                          4.0%                   4.2%
   Scan chains                                  16, within 0.1%        16, within 0.1%
   Four-state reset check                       pass                   pass
   ===========================================  =====================  =====================

The hand-off views were built from this layout (``make handoff`` with LAYOUT_RUN route 8 and LAYOUT_COMMIT be973bd) and committed with the views of 1.3 moved to handoff/1.3 (commit c39d05e). The LEF equals that of 1.3. The stand-alone constraints read alone agreed with the working ones in 66 figures within 2.0 ps, and the open timer gave setup +101.41 ps at SS (clk_half) and hold +7.60 ps at FF in both modes (u_sample_buffer.g_bank[2].u_bank.u_macro/wd_in[32]) on the delivered netlist and parasitics.

3. Not Checked
==============

* clk_core's insertion delay has 6.4 ps left to its 350 ps limit, against 23.6 ps on route 7. The latest sinks were not traced, and no gate was resized for it, because the limit is met.
* The project's equivalence job was not run on the routed netlist, on which it gave no answer for releases 1.0.1 to 1.3. Sign-off's equivalence and logic checks prove it.
