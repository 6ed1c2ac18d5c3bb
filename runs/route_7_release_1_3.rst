===============================================
Route run 7: new layout of release 1.3
===============================================

1. Layout
=========

Release 1.3 is a new layout of revision 2 with the turn list of RTL run 2, because the turn list adds 309 registers to the scheduler, which spare cells cannot give. The scripts are those of release 1.2, with the outline of RTL freeze (8,988 sites by 360 rows, die 489.672 x 101.52 um) and the signal pins of releases 1.0 to 1.2 from flow/frozen_pins.tcl. The layout starts from the revision 2 synthesis of commit 88b9428 (101,828 standard cells and 13 SRAMs, 23,656 registers). The quarter region, which holds the scheduler, keeps 12.7% of the core width with 2,757 registers and 2,266 um2 of logic, against 2,448 and 1,865 um2 for release 1.2, and the planned utilization is 52.8%.

The placement started further from timing than that of release 1.2: the worst clk_core setup slack was -442.9 ps after detailed placement (-38.2 ps for 1.2), with 158 failing endpoints in the correlator and the peak unit, none of them in the scheduler. The synthesis of this netlist left fewer cells in SLVT (1.7% against 2.3%). The repair after the clock tree sized 28,392 cells and took the slack to +33.9 ps, so the paths were not traced further.

The tree came out earlier than that of release 1.2 with the same clock-tree stage: 326.4 ps on clk_core at SS, against 347.9 ps before 1.2's gate resize. eco/release_1_2.eco resized the gate copy that set clk_core's latest sinks on the 1.2 layout. It was run once on this layout as well (clk_core 326.4 ps, setup +47.1 ps), but the layout does not need it, so the route of 1.3 ends with eco/release_1_3.eco, which only repairs setup and hold on the extracted layout. The repairs found nothing to change, and the released layout equals the final stage.

2. Results
==========

The project's checks ran on the released layout with the open extractor's parasitics (``make own-checks`` with CHECK_LAYOUT, CHECK_SPEF, SCAN_NETLIST and RESET_NETLIST set to the release stage and RESET_DESIGN to design_1_1.json), and ``make check-floorplan`` on its placement. All passed. The table compares them with route run 6.

.. table:: Route run 7 (commit ce71997) against route run 6 (585257c)

   ===========================================  =====================  =====================
   Figure                                       Route 7                Route 6
   ===========================================  =====================  =====================
   Setup WNS, SS, layout tool's extraction      +47.1 ps               +38.0 ps
   Hold WNS, FF, layout tool's extraction       +6.7 ps                +6.0 ps
   clk_core insertion delay, SS, later timer    326.43 ps              339.80 ps
   clk_half, clk_quarter insertion delay, SS    356.69 ps, 324.27 ps   351.73 ps, 334.45 ps
   The two timers on the latest sinks           0.13 ps apart at most  0.10 ps apart at most
   Skew, SS (core, half, quarter)               41.4, 37.9, 23.5 ps    35.8, 62.7, 37.5 ps
   Skew, FF (core, half, quarter)               27.9, 28.4, 17.9 ps    30.8, 43.3, 22.3 ps
   Crossings, worst setup and hold              +127.8 ps (core to     +119.0 ps, +11.9 ps
                                                half, SS), +17.1 ps
                                                (core to quarter, FF)
   Global route, edges over the adjusted        9, all with free       4
   capacity                                     tracks
   Router violations                            0                      0
   Cells, of them spare cells                   115,413, 876           113,963, 907
   Utilization after routing                    54.9%                  54.1%
   SLVT share of cells                          4.2%                   3.6%
   Signal pins at their frozen shapes           318 of 318             318 of 318
   Scan chains                                  16, within 0.1%        16, within 0.1%
   Four-state reset check                       pass                   pass
   ===========================================  =====================  =====================

The hand-off views were built from this layout and committed (``make handoff-commit``, commit e48c94f). The LEF is unchanged. The stand-alone constraints read alone agreed with the working ones in 66 figures within 0.01 ps, and the open timer gave setup +53.25 ps at SS and hold +5.89 ps at FF in both modes on the delivered netlist and parasitics. The shift-mode hold from scan_in[0], +3.3 ps on release 1.2, is +21.1 ps here.

3. Not Checked
==============

* The placement's setup paths before the repair were not traced, because the repair met setup with margin.
* The project's equivalence job was not run on the routed netlist, on which it gave no answer for 1.0.1 to 1.2. Sign-off's equivalence and logic checks prove it.
* Whether the tree's 21 ps gain over release 1.2 comes from the new netlist's placement or from the scatter between trials of one script was not studied.
