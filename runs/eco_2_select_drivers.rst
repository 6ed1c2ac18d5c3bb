=================================================
ECO run 2: select drivers of the root multiplexers
=================================================

1. Cause
========

On the 1.0 layout (route run 5 after ``eco/release.eco``) the open timer, which the sign-off command runs, put every clock sink 9.4 ps later than the layout tool's timer at SS, and clk_core at 357.75 ps against the specification's 350 ps. Both timers read the layout's DEF with the parasitics of the open extractor (``7_eco_rcx.spef``), the functional constraints and one corner per session. ``scripts/clock_paths.tcl`` reports the clock path of the latest sink of each clock pin by pin. The two reports of clk_core agree up to the functional gate of the core root multiplexer, where the open timer's output slew is 40.56 ps against 11.26 ps.

.. code-block:: text

   layout tool's timer, 1.0, SS                Cap    Slew   Delay    Time
                                              11.07    0.42   22.55 ^ u_clkgen.u_core_mux.u_functional_gate/A
     1    2.04   11.26    8.29   30.83 v u_clkgen.u_core_mux.u_functional_gate/Y
     3    6.96   44.16   24.78   55.84 ^ u_clkgen.u_core_mux.u_output_gate/Y
     1    2.37   13.69   23.44   79.81 ^ u_clkgen.u_core_gate.u_cell/GCLK
   latest clk_core 348.31 u_correlator.g_delay[62].row_word[9]$_DFF_P_/CLK

   open timer, 1.0, SS
                                              11.06    0.42   22.54 ^ u_clkgen.u_core_mux.u_functional_gate/A
     1    2.04   40.56    8.29   30.83 v u_clkgen.u_core_mux.u_functional_gate/Y
     3    6.96   49.54   33.58   64.64 ^ u_clkgen.u_core_mux.u_output_gate/Y
     1    2.37   13.94   23.89   89.06 ^ u_clkgen.u_core_gate.u_cell/GCLK
   latest clk_core 357.75 u_correlator.g_delay[62].row_word[9]$_DFF_P_/CLK

The delay of the functional gate is the same in both, so the difference is the slew that the gate passes on. Its B pin is the functional select (the inverse of test_mode), which the case analysis holds at 1. Synthesis merged the select inverters of both root multiplexers and of the ring reset bypass into one INVx1 (``u_clkgen.u_ring_reset_sync.u_bypass.u_select_inverter``) at x = 16 um, which drives both functional gates, the bypass and a buffer over 4.0 fF of wire from a test_mode port at 80 ps of slew. The open timer gives that net 142.5 ps (rise) and 107.9 ps (fall) at the B pins and takes the slower of the A and B arcs for the output slew, while the layout tool's timer gives a constant net no slew. The output gate then took 8.8 ps more, and the rest came from the next stages. The test gates' B pins (the test select, from another INVx1) had 92 to 120 ps in the same way, which moved clk_scan in shift mode.

2. Fix
======

The kit's SS tables set the target. The functional gate's B-to-Y fall transition at its load of 2.04 fF equals the A arc's 11.26 ps at a B slew of about 7.8 ps, and a B slew of 10 ps gives 11.7 ps, which moves the output gate by about 0.3 ps for each ps of slew. The fastest buffers reach about 8.6 ps at 2.5 fF (BUFx12f), so an exact match is out of reach and 10 ps is the aim. A single BUFx12f on the select net would see the 142 ps edge and give about 19 ps at the pins, while a BUFx6f first brings the edge to about 17 ps with the BUFx12f's 2.3 fF as its load, and the BUFx12f then gives about 10 ps at the two B pins (4.3 fF).

``eco/cse_1_0_1.eco`` therefore adds a BUFx12f before the two functional gates' B pins with a BUFx6f ahead of it, and the same pair before the two test gates' B pins. It starts from the 1.0 database with the 1.0 parasitics (``make eco ECO=eco/cse_1_0_1.eco``), and the stage now starts from the layout that ``ECO_START_cse_1_0_1`` names and gives new buffers and nets their exact names. The 1.0 DEF was rebuilt byte for byte after both changes of the stage script.

.. table:: Change of the 1.0.1 file

   ==============================  ==================================================
   Item                            Result
   ==============================  ==================================================
   cells added                     cse_1_0_1_buffer_1 BUFx12f at (8.694, 48.600),
                                   buffer_2 BUFx6f at (8.154, 48.600), buffer_3
                                   BUFx12f at (9.450, 50.220), buffer_4 BUFx6f at
                                   (8.910, 50.220), all beside the multiplexers at
                                   x = 5.2 um
   cells resized, removed, moved   0, 0, 0
   nets rerouted                   6 (_1966_, net9339 and the four new nets)
   router violations               0
   stage time                      112 s, 4 threads
   ==============================  ==================================================

After the change, the open timer gives the B pins 10.30 ps (rise) and 10.12 ps (fall), and the functional gate 11.70 ps.

.. code-block:: text

   layout tool's timer, 1.0.1, SS
     1    2.04   11.28    8.30   30.84 v u_clkgen.u_core_mux.u_functional_gate/Y
     3    6.96   44.16   24.78   55.85 ^ u_clkgen.u_core_mux.u_output_gate/Y
   latest clk_core 348.33 u_correlator.g_delay[62].row_word[9]$_DFF_P_/CLK

   open timer, 1.0.1, SS
     1    2.04   11.70    8.30   30.84 v u_clkgen.u_core_mux.u_functional_gate/Y
     3    6.96   44.08   24.90   55.97 ^ u_clkgen.u_core_mux.u_output_gate/Y
   latest clk_core 348.56 u_correlator.g_delay[62].row_word[9]$_DFF_P_/CLK

3. Results
==========

The clock figures come from the project's clock check (``make check-clocks`` on each layout with its open extraction), which now runs in both timers and judges the later one. The timing figures come from the sign-off command's partial run on the 1.0.1 layout (``--only frozen,goals,timing,crossings,structure,placement,bench``, SIGNOFF PARTIAL with 14 checks passed) and, for 1.0, from release run r1.

.. table:: Release 1.0 and 1.0.1 at SS unless stated (ps)

   ===============================  ==================  ==================
   Figure                           1.0                 1.0.1
   ===============================  ==================  ==================
   clk_core insertion, layout/open  348.31 / 357.75     348.33 / 348.56
   clk_half insertion, layout/open  381.34 / 390.69     381.35 / 381.39
   clk_quarter insertion            339.55 / 349.22     339.57 / 339.66
   clk_ring insertion               114.24 / 124.33     114.24 / 114.41
   clk_core insertion FF            236.97 / 240.73     236.98 / 237.13
   skew, later timer, SS / FF       55.94 / 40.85       55.94 / 40.85
   own clock check                  FAIL (357.75, open) PASS
   worst setup slack, sign-off      +92.1               +92.1
   worst hold slack, func FF        +6.7                +6.7
   worst hold slack, shift FF       +5.6                +6.7
   crossings (own check)            all positive        unchanged
   placed cells                     111,905             111,909
   ===============================  ==================  ==================

The two timers now lie within 0.23 ps of each other on the latest sink of every clock at both corners. The mean port-register arrival that the stand-alone constraints carry lies within 0.21 ps of the layout tool's figure in every corner and mode (slow clk_core 306.54 against 306.67 ps). The frozen table of ``signoff/cse_1_0_1.toml`` held (7 of 7 kept items: logic, ports, pins, pin order, outline, placement, clock tree), and its goals passed with 4 cells added and 6 nets rerouted.

4. Not Run
==========

The exact slew match at the gates was not reached, and the 0.1 to 0.2 ps that remains in every clock is that of the B arc's slower table. The shift-mode clock path was not reported pin by pin; its mean arrival moved from 342.9 to 339.0 ps in the open timer at SS. The complete sign-off of 1.0.1 is run s5 (signoff_3_release_1_0_1.rst).
