========================================
Route run 1: first routed layout
========================================

1. Run
======

The clock tree, route and final stages (``flow/cts.tcl``, ``flow/route.tcl``,
``flow/final.tcl``) ran on the placed database of 20 December 2026,
06:47 UTC, before scan stitching, with eight threads. Timing repair then
covered functional mode only. The GDS was merged by ``flow/merge_gds.py``.
The sign-off command then ran on this layout with ``--only
placement,grid,electrical,parasitics,slack,routing,clocks``.

2. Results
==========

Global routing ended with 41 tracks over the adjusted capacity on 39 gcell
edges, all of which still had free tracks, and the router's own check found
the layout routable. Detailed routing ended with no violation in 16 s.

The stage figures are these.

==========================  ==============================================
Figure                      Route run 1
==========================  ==============================================
Cells, cell area            103,733, 16,606.5 um2 (no taps, fill or SRAMs)
Utilization                 52.9%
SLVT share                  7.9%
Setup WNS, SS (extracted)   +14.2 ps (clk_core), no failing end
Hold WNS, FF (extracted)    +9.6 ps (clk_half), no failing end
Router violations           0
Stage time, peak memory     tree 122 s 3.0 GB, route 64 s 3.6 GB, final 28 s 2.4 GB
==========================  ==============================================

The project's clock check on the extracted parasitics gave these insertion
delays and skews in ps.

=============  =========  =====  =========  =====
Domain         SS         skew   FF         skew
=============  =========  =====  =========  =====
clk_core       346.6      58.3   230.2      39.5
clk_half       351.0      28.6   234.9      22.4
clk_quarter    347.7      35.1   217.7      18.3
clk_ring       197.9      2.9    114.3      2.1
=============  =========  =====  =========  =====

3. Sign-off lines
=================

Placement, grid, parasitics, routing and clocks passed. Functional mode met
setup (+34.5 ps at SS) and hold (+8.3 ps at FF). Two groups failed::

  fail hold/shift/SS: -0.13113 ns (at least 0), u_ring_node.access_request$_SDFFE_PP0P_/QN
       to u_regs.u_request_sync.first_stage$_DFF_P_/D; 83 of 63858 endpoints miss
  fail output_hold/shift/SS: -0.041744 ns (at least 0), u_ring_node.ring_out_data[2]$_SDFF_PP0_/QN
       to ring_out_data[2]; 9 of 203 endpoints miss
  fail slew/func/SS: 11 pins over; worst u_clkgen.quarter_phase$_DFF_P_/SE 0.3684 ns (at most 0.32)
  fail port_buffers: 12 ports meet logic with no buffer or pad between: clk_core, clk_scan,
       ring_in_data[0], ring_in_data[1], ring_in_data[2] and 7 more

4. Diagnosis and fix
====================

In shift mode clk_scan clocks the ring node through the ring tree, about
150 ps ahead of the core tree, and the ring crossing and the ring outputs
keep their hold checks there, while functional mode has none on them. The
stages now time both modes at both corners (four scenes), so that hold
repair sees the shift paths.

Scan enable is held constant in functional mode, so placement repair left
its net unbuffered. The tree stage now runs ``repair_design -case_ports``.

Every input that reaches more than one pin now gets a buffer at the pin in
the tree stage, the clock ports a BUFx6f SLVT. This costs the core clock
about 16 ps of insertion delay (route run 2).
