===============================================
Route run 6: new layout of release 1.2
===============================================

1. Layout
=========

Release 1.2 is a new layout of revision 2 with the five mends of RTL run 1, because the mends add 29 registers and their logic in the scheduler, the peak unit, the correlator and the register block, which spare cells cannot give. The layout starts from the revision 2 synthesis (100,988 standard cells and 13 SRAMs, 23,347 registers) and keeps the outline of RTL freeze, which the floorplan now takes from flow/settings.tcl instead of sizing it from the cell area (8,988 sites by 360 rows, die 489.672 x 101.52 um). The planned utilization is 52.1%. The signal pins are those of releases 1.0 to 1.1, shape for shape, from flow/frozen_pins.tcl, which scripts/frozen_pins.py writes from their abstract. A first layout with pins placed by the flow's own rule had moved 267 of the 318 signal pins, by up to 16.5 um (sample_data[38]), so a top level routed to the earlier abstract would have had to be routed again. The floorplan check now misses every pin whose shape differs from the frozen one. It found 267 misses on that first layout and none on this one. The route ends with eco/release_1_2.eco, which resizes one clock gate copy (section 2) and holds the timing repairs, which changed nothing.

2. Clock insertion delay
========================

A rehearsal layout of a first revision 2 netlist with the scripts of 1.0 met setup (+90 ps) and hold, but put the latest clk_core register at 370.6 ps at SS in the layout tool's timer and 376.6 ps in the open timer, against the 350 ps limit. The whole domain was late, with the 15,142 core pins from 311.5 to 370.6 ps and a median of 354.7 ps, so the fix had to shorten the common path and the slowest branches, not one leaf. The path of the latest register shows where the time went.

::

   u_clkgen.u_core_gate.u_cell/GCLK (ICGx4_ASAP7_75t_SL)              79.76
   clkbuf_0_u_clkgen_clk_core_root/Y (BUFx24_ASAP7_75t_SL)           104.46
   clkbuf_2_0_0_u_clkgen_clk_core_root/A (BUFx16f_ASAP7_75t_SL)      125.65   66.50 ps slew
   clkbuf_leaf_3_u_clkgen_clk_core_root/Y (BUFx12f_ASAP7_75t_SL)     270.03
   clkbuf_leaf_19_u_clkgen_clk_core_root/Y (BUFx16f_ASAP7_75t_SL)    313.47
   u_correlator.g_delay[81].u_row_gate.u_cell/GCLK (ICGx2_ASAP7_75t_SL) 339.06
   clkbuf_0_u_correlator__13352_/Y (BUFx24_ASAP7_75t_SL)             366.65
   u_correlator.g_delay[81].row_word[29]$_DFF_P_/CLK                 370.61

These causes were found on it.

* The tree builder's root buffer applies to every tree, the 236 gated ones included, and a BUFx24 root is slower than a BUFx12f below about 90 fF (27.6 against 24.6 ps at 23 fF). Row gates that drove their registers directly arrived at 355 to 359 ps, those behind a gate and a BUFx24 at 362 to 370 ps.
* Gated branches of 1,016 (u_sss), 448 (u_transform) and 256 registers (u_llr_port) hung at the level of 30-register row gates and set the target to which every other sink was padded.
* The multiplexer output drove the core and half root gates and the head of the quarter root's delay chain, 6.8 fF at 43 ps of slew.
* The split of wide gates into columns shared the registers out in equal counts by x, so one share spanned 125 um.
* The slow constant select nets of the root multiplexers cost 6 ps in the open timer, as in release 1.0 before its select drivers.

The clock-tree stage (flow/cts.tcl) now inserts the select drivers by pin, builds every tree with a BUFx12f root, sizes the three root gates ICGx5, splits a gate by halving until no share spans more than 60 um or holds more than 128 registers, turns the buffers on the multiplexer net into BUFx8 (0.85 fF of input against 2.34 fF), bounds the tree's skew at 45 ps and repairs hold with a 10 ps margin. SRAM clock buffers get a padding buffer where every net in reach is 25 ps early, which no SRAM of this layout needed.

Each trial was judged after the clock-tree stage on the first netlist (n1) and on the revision 2 netlist of 3a5e0dd (n2), by the latest core register at SS on placement parasitics, and the promising ones were routed.

.. table:: Trials at the clock-tree stage, latest clk_core register at SS (ps)

   =====  ==================================================  =====  =====
   Trial  Change                                              n1     n2
   =====  ==================================================  =====  =====
   t0     scripts of release 1.0                              379.3  359.3
   t1     the tree builder's own gate cloning (1,506 copies)  367.9  n/a
   t2b    BUFx12f roots                                       354.8  346.9
   t3a    t2b and gates split to 32 registers                 364.0  n/a
   t4     t2b and gates split to 128 registers                356.4  366.0
   t5     gated trees built first                             375.0  n/a
   t7a    t2b and BUFx8 on the multiplexer net                350.4  342.6
   t8     t4, t7a and a skew bound of 45 ps                   341.9  361.6
   t12    t7a and ICGx5 root gates                            349.9  338.9
   t13    t12 and the split by halving                        349.5  342.8
   t14    t13, the split to 128 and the 45 ps bound           345.5  340.3
   =====  ==================================================  =====  =====

Splits to 32 or 24 registers and leaves of 64 sinks gave the top tree another level and made it later. The tree builder's own cloning made clk_half 413 ps. t8 was the best on n1 but put one gate copy late and one SRAM early on n2, so t14 was taken as the best worst case. With a 5 ps hold margin the first routed layout of t14 left shift-mode hold at FF at +0.8 ps (scan_in[15] to u_ring_node.ring_out_frame/SI), so the margin is 10 ps, which cost 156 cells.

.. table:: Routed layouts, later of the two timers on sign-off's parasitics (ps)

   =======================  ========  ========  ===========  ==============  =========  =============
   Layout                   clk_core  clk_half  clk_quarter  Skew SS c/h/q   Setup WNS  Hold FF
   =======================  ========  ========  ===========  ==============  =========  =============
   rehearsal, scripts 1.0   376.6     373.1     367.9        n/a             +90        met
   t14, n1                  333.9     351.4     332.3        52.3/38.2/34.7  +61.1      +6.6
   t14, n2                  328.8     351.4     324.2        41.9/42.5/37.6  +83.9      +5.8
   final scripts, n2        329.0     351.8     324.9        40.3/41.1/37.4  +92.4      +7.0
   f77b9b4, flow's pins     330.35    351.63    331.60       40.8/39.1/35.0  +31.4      +8.6
   4784e0e, frozen pins     347.89    351.73    334.45       43.9/62.7/37.5  +38.0      +6.0
   585257c, gate resized    339.80    351.73    334.45       35.8/62.7/37.5  +38.0      +6.0
   =======================  ========  ========  ===========  ==============  =========  =============

The same scripts on the same netlist landed up to about 4 ps apart between trials, because the repairs after the tree take other paths when the timer's state differs slightly. The row of commit f77b9b4 is the first layout of the delivered netlist, with pins placed by the flow. With the frozen pins (commit 4784e0e) the tree of the same scripts came out 17.5 ps later, and its latest registers (u_correlator.job_end[3] and two more) sat behind the third column copy of the correlator's job load gate, an ICGx1 at the third leaf level.

::

   clkbuf_leaf_35_u_clkgen_clk_core_root/Y (BUFx12f_ASAP7_75t_SL)       306.27
   u_correlator.u_job_load_gate.u_cell_column3/GCLK (ICGx1_ASAP7_75t_R)  347.77
   u_correlator.job_end[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)             347.89

The release change file therefore resizes that copy to an SLVT ICGx2, which took clk_core to 339.80 ps and moved no other domain. Setup and hold figures are those of the final stage's timing on the layout tool's extraction, and the sign-off command's are in the record of its run.

3. Results
==========

The project's checks ran on the delivered layout with the open extractor's parasitics (``make own-checks`` with CHECK_LAYOUT, CHECK_SPEF, SCAN_NETLIST and RESET_NETLIST set to the release stage and RESET_DESIGN to design_1_1.json). All passed. The table gives their figures.

.. table:: Route run 6, commit 585257c

   ===========================================  ==============================================
   Figure                                       Value
   ===========================================  ==============================================
   clk_core insertion delay, SS                 339.80 ps (339.70 ps in the open timer)
   clk_half, clk_quarter insertion delay, SS    351.73 ps, 334.45 ps
   The two timers on the latest sinks           0.10 ps apart at most
   Skew in each domain, SS (core, half, quar.)  35.8, 62.7, 37.5 ps
   Skew in each domain, FF                      30.8, 43.3, 22.3 ps
   Crossings among the synchronous clocks       all positive, worst setup +119.0 ps (core to
                                                half, SS), worst hold +11.9 ps (core to
                                                quarter, FF)
   Router violations                            0
   Cells, of them spare cells                   113,963, 907
   Utilization after routing                    54.1%
   SLVT share of cells                          3.6%
   Signal pins at their frozen shapes           318 of 318
   Scan chains                                  16, within 0.1%, a pattern shifts through all
   Four-state reset check                       pass on the revision 2 RTL and the final netlist
   ===========================================  ==============================================

The hand-off views were built from this layout and committed (``make handoff``, then ``make handoff-commit``). Their stand-alone constraints read alone within 2 ps of the working ones.

4. Not Checked
==============

* The project's equivalence job was not run on the routed netlist, on which it gave no answer for 1.0.1 and 1.1. Sign-off's equivalence and logic checks prove it.
* With the same scripts the worst setup slack is +92.4 ps on the netlist of 3a5e0dd and +38.0 ps on the delivered one with frozen pins. The paths were not traced further, because setup is met in every mode and corner.
* clk_half keeps 68 ps of its 420 ps limit, but its skew at SS rose to 62.7 ps (limit 80 ps) with the frozen pins. Its latest and earliest sinks were not traced.
* The frozen pins' cost in insertion delay (17.5 ps on clk_core before the gate resize) was measured on one pair of layouts only.
