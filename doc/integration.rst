=====================================
Cell Search Engine Integration Notes
=====================================

The engine is delivered as one hardened block, ``cse``, for the modem's top level. It sits between the digital front end on its south edge and the demodulator on its north edge, and joins the modem's register ring at its west end. These notes give what the top level must provide and what it receives. Port functions and registers are in the Cell Search Engine Interface, and the design in the Cell Search Engine Specification.

1 Views
=======

The block is delivered with the views below. ``make handoff`` writes them to build/handoff from the final layout database, together with a MANIFEST that gives the commit, the size and the SHA-256 checksum of each file.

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
   cse_func.sdc       constraints of the functional mode
   cse_shift.sdc      constraints of the scan shift mode
   cse_crossings.rst  worst setup and hold slack of each crossing group at both
                      corners
   =================  ===========================================================

Each timing view is written in a session that has only its own corner loaded, because with both corners loaded the fast view can take the slow corner's clock-to-output and hide hold misses at the top level. The views time the functional mode with propagated clocks and the extracted parasitics. They are written from the functional constraints without the set_driving_cell line, so that the top level's own driver of each input is not counted twice. No typical view is delivered, because the block is closed at the slow and fast corners only.

The delay arcs of the timing views carry no OCV derate, while their setup and hold arcs include the derate of the paths inside the block. The top level must therefore apply its own 5% derate on cell delays to the block as to any other cell. With that derate, the clock-to-output of report_valid and the setup and hold of sample_valid agreed with flat timing of the routed layout of commit 735848e within 3 ps at both corners.

The abstract blocks every layer from M1 to M9 over the whole block, so the top level cannot route across it. The kit's extraction rules hold one process model, so cse_slow.spef and cse_fast.spef contain the same extraction. Both constraint files source the sign-off command's helper (sdc.tcl), which sets the port delays from the mean clock arrival at the port registers.

2 Clocks
========

The modem supplies one PLL clock, clk_core at 1.125 GHz, and the block makes clk_half and clk_quarter itself with root clock gates. The top level therefore needs no divided clock for the block. clk_ring is the register ring's 100 MHz clock and is asynchronous to clk_core. clk_scan is the tester's shift clock and must be held low in functional mode.

All clock ports enter on the west edge. The block's tree is built from the root multiplexers at the west end and balances the core, half and quarter sinks together. The insertion delay targets are 350 ps on clk_core and 420 ps on the divided clocks, and the skew target is 80 ps within each domain. The top level balances its own registers that talk to the block against the block's clock latency at its port registers, which the Liberty view gives.

3 Resets
========

rst_core_n and rst_ring_n are active low and may be asserted and released at any time. Both edges are synchronized inside the block, so the top level needs no reset synchronizer of its own. A core reset takes effect about three core cycles after the port falls, and the engine is ready again about 1,100 core cycles after the port rises. A ring reset takes effect two ring cycles after the port falls, and the node takes frames again two ring cycles after it rises. Each reset acts alone, as the interface document's section 8 gives.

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

5 Power
=======

The block has one supply, VDD, and one ground, VSS. Its supply pins are the M9 straps of its top mesh, which the top level connects to from M9 or from a grid above it. The block is signed off for a static drop of at most 2.5% per rail as one flat level, which is the whole budget of the specification, so a top level that adds its own drop must share the budget out between the levels. Each SRAM is taken at 2.0 mW on clk_core and 1.0 mW otherwise in that analysis.

6 Register Ring
===============

The node forwards every frame with one register delay, whether or not it is for this node, and never starts a frame of its own. The host addresses it by the frame's hop count. Before the engine is used, the host must wait for STATUS.engine_ready, write the 256 replica words, set the thresholds, periods and mask, and then set CONTROL.search_enable.

7 Test
======

test_mode selects clk_scan at both root multiplexers and takes the resets from the ports directly. The block has 16 scan chains. Chain 15 holds the clk_ring registers alone, and chains 0 to 14 hold the rest, balanced in length. The chains invert, because the kit's scan flip-flop has only an inverted output. scan_en also drives the test enable of every clock gate.
