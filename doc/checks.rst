===================
Own Sign-off Checks
===================

.. ============================================================================
.. checks.rst : the project's own sign-off checks and their limits
.. ============================================================================

1 Checks
========

The sign-off command judges slack, electrical limits, layout, power and the
testbench. The targets of the specification that it does not measure are
held by six short checks of the project, which run on the placed design now
and on the routed design once it exists. Each check prints one PASS or FAIL
line and exits with 0 on a pass, 1 on a miss and 2 when it could not run (a
missing file, a line or report that cannot be read, a crash). Only status 0
with the PASS line passes.

The checks, their limits and their inputs are listed below.

=================  ==============================  =========================  ==============================
Target             Limit                           Reads                      Make target
=================  ==============================  =========================  ==============================
Crossing slack     no negative setup or hold       layout, func constraints,  ``check-crossings``
                   slack in any crossing group,    SS and FF Liberty, SPEF
                   SS and FF                       when routed
SLVT share         25% of standard cells at most   layout or netlist, LEF     ``check-slvt``
Utilization        reported (floorplan target      layout, LEF                ``check-utilization``
                   52%); cells must be placed and
                   fit in the core
Insertion delay    350 ps on clk_core, 420 ps on   layout, func constraints,  ``check-clocks``
                   clk_half and clk_quarter        SS and FF Liberty, SPEF
                                                   when routed
Skew               80 ps within each domain,       as above                   ``check-clocks``
                   clk_ring included
Reset state        report_valid, llr_valid and     RTL, netlist when given    ``check-reset``
                   ring_out_frame known and at
                   their reset values
Scan shift         every chain shifts a pattern    final netlist              ``check-scan``
                   through in its own length
=================  ==============================  =========================  ==============================

``make own-checks`` runs all six and names those that failed. The crossing
table is written to build/checks/crossings.rst and is attached to the
hand-off.

2 Inputs
========

The make variables below select what the checks read. Each can be set on the
command line.

=================  ===========================================================
Variable           Default
=================  ===========================================================
CHECK_LAYOUT       the latest placed or routed DEF under build/flow (the
                   highest stage number from 3_2 on), else the synthesized
                   netlist build/synth/cse.v
CHECK_SPEF         the SPEF beside CHECK_LAYOUT with the same stem, if any
CHECK_SDC          constraints/cse_func.sdc
RESET_NETLIST      empty, so that only the RTL is simulated
SCAN_NETLIST       the latest netlist under build/flow from 3_2 on, else
                   build/synth/cse.v
CHECK_TIMER        the timer of the layout flow (tools/pnr.mk)
OPEN_TIMER         openroad, whose timer the sign-off command runs; the
                   clock check runs in it as well
CHECK_DIR          build/checks (logs, results and the crossing table)
=================  ===========================================================

3 Method
========

3.1 Crossing slack
------------------

The layout is timed in func mode in one session per corner, because a
generated clock's latency mixes the corners when several are loaded. The
kit's LVT, RVT and SLVT Liberty of the corner is read first, so that its
units (ps and fF) apply to the constraints, and the SRAMs' typical views
after it. Parasitics are read from the SPEF of a routed layout and
estimated from placement otherwise. Clocks are propagated once a clock tree
exists (section 3.4) and ideal before, and the table states which.

For each directed group the worst setup and hold slack over all paths from
the launching to the capturing clock is taken. The six groups among clk_core,
clk_half and clk_quarter must each have both a setup and a hold path. The
ring crossing (clk_ring to clk_quarter and back) is bounded by a maximum
delay and has no hold check, so its hold column reads "not timed", and a
hold path found there is a miss.

3.2 SLVT share
--------------

Cells are counted by the flavour suffix of their type (``_SL``, ``_L``,
``_R``). Fill, decap and tap cells and the SRAMs are not counted, by their
LEF class. A cell type in no LEF of the kit, or without a flavour suffix,
stops the check.

3.3 Utilization
---------------

Standard cells (tap cells included) and SRAMs are summed by their LEF size
over the core area, the bounding box of the rows. Fill and decap cells are
not counted. The figure and the count of cells are reported. An unplaced
component or a total over the core area is a miss.

3.4 Insertion delay and skew
----------------------------

Every register clock pin and SRAM clock pin is assigned to the clock that
reaches it, so that a register behind a divided root counts under clk_half
or clk_quarter only. Clocks are propagated from the clk_core and clk_ring
ports. The arrival of the rising edge in the late analysis, with the
constraints' derates, is taken at each pin. Insertion delay is the largest
arrival in a domain, and skew is the largest minus the smallest arrival in
that domain. Both corners must pass.

The check runs in the layout tool's timer and in the open timer, each with
one corner a session, and scripts/clock_timers.py judges each domain by the
later insertion delay and the larger skew of the two. The two timers
treated the constant select input of the root multiplexers differently,
and the open timer read the 1.0 layout's clk_core 9.4 ps later, so a check
in one timer alone could pass a layout that sign-off's timer puts over the
limit. The table of the check gives both figures and their difference.

A clock tree is taken to exist when no net drives more than 64 register or
SRAM clock pins, which no leaf of a built tree does. Before the tree, the
check fails with a plain "no clock tree" miss and still prints the arrivals.

3.5 Reset state
---------------

The testbench tb/reset_check.sv runs the block in four states from an
unknown start, in functional mode with every other input idle. The sequence
and the checking windows are listed below, in core cycles of 888.9 ps
(clk_ring runs at 10 ns throughout).

==============================  ==========  =================================
Step                            Cycles      Judged
==============================  ==========  =================================
Clocks run, resets high         8           nothing
rst_core_n and rst_ring_n low   32          nothing (the synchronizers act)
Both resets still low           200         known and at the reset value
Release, then run               1,000       known and at the reset value
Run on                          2,000       known
==============================  ==========  =================================

The reset value of all three outputs is 0. The first 1,000 cycles after the
release lie within the memory clear (1,038 to 1,040 cycles), during which the
block must not be ready. report_valid and llr_valid are sampled at the
falling edge of clk_core and ring_out_frame at that of clk_ring. The block has
no ready output. Unknown bits left on report_data, llr_data and
ring_out_data at the end are counted and printed, not judged.

With RESET_NETLIST set, the netlist is simulated in the same way with the
kit's cell models (without their timing), the project's own clock gate and
SRAM models. The kit ships models of the RVT cells alone, so copies renamed
for the LVT and SLVT cells are written to build/checks/cells at run time.

3.6 Scan shift
--------------

scripts/scan_chains.py first traces each chain of the netlist from
scan_in[i] through buffers, inverters and scan flip-flops (SI to QN) to
scan_out[i], and gives its length and whether it inverts. The testbench
tb/scan_check.sv then holds test_mode and scan_en high, keeps clk_core and
clk_ring low and both resets inactive, and toggles clk_scan at 10 ns. A
different pseudo-random pattern enters each chain for the longest chain's
length plus 256 cycles. Each chain must give exactly the last 256 bits of
its pattern at scan_out[i] after its own length, inverted where it inverts.
A chain that the trace could not follow fails, and its output over 4,096
shifts is still reported.

4 Bad Inputs
============

``make test-own-checks`` runs each check on an input that must fail it, and
fails unless the check ends with a miss (status 1) of the kind named. The
inputs are written by tests/cases/checks/make_cases.py and committed with
it.

=================  ======================  ==================================
Check              Input                   Miss
=================  ======================  ==================================
Crossing slack     timing_stub.v           clk_core to clk_half setup slack
                                           (a path of 150 inverters)
SLVT share         slvt_heavy.v            30% SLVT
Utilization        overfull.def            120% of the core, one component
                                           not placed
Clock tree         timing_stub.v           clk_core skew of about 90 ps at
                                           SS (a leaf behind three buffers)
Later timer        clocks_timers/          clk_core insertion delay of
                   layout_SS.txt and       357.75 ps in the open timer
                   open_SS.txt             against 348.31 ps in the layout
                                           tool's (the 1.0 layout's result
                                           files at SS)
Later timer        open_SS_broken.txt      stops: an unparsed line
Reset state        reset_unknown.v         report_valid unknown (a register
                                           without reset)
Scan shift         scan_unstitched.v       chains not stitched, scan_out low
Scan shift         scan_enable.v           one scan enable of chain 7 tied
                                           low
=================  ======================  ==================================

The stitched stub scan_good.v, with 16 chains of 3 to 18 flip-flops and
one inverter, must pass the scan check.

5 Not Covered
=============

The checks leave these points to other checks or leave them open.

* Crossing slack covers register-to-register paths between the named clocks
  in func mode. The reset ports and the shift mode are timed by the sign-off
  command alone.
* Skew is measured within each domain. The spread between the roots of
  clk_core and the divided clocks shows only in the crossing slack.
* Before routing, timing rests on estimated parasitics, and on every layout
  on the SRAMs' typical-only views, so these figures are estimates.
* Utilization has no limit on the placed figure. The floorplan target is
  held by the floorplan check.
* The SLVT share counts cells, not area or leakage.
* The reset check applies both resets together and judges three outputs.
  Each reset alone, a reset in mid-traffic and the first access after a
  reset are tested by the testbench. The netlist runs without timing.
* The scan check covers shift only, not capture. Chain balance, the
  content of chain 15 and chain ends on synchronizers are not judged here.
