=====================================================
ECO run 3: revision 2 of the register map in metal
=====================================================

1. Change
=========

Release 1.1 gives revision 2 of the register map (Cell Search Engine Interface, section 10): a CONTROL write with bits 1 and 2 clears DROP_COUNT at the quarter edge that takes the clear, where the count takes that period's drops, and IDENTITY reads 0x0C5E0002. The revision 2 RTL (eco/cse_1_1.patch) keeps every register of revision 1, and its synthesis by the same script (``make synth-1-1``) has the same 23,318 registers by name, so the change needs new logic only in front of the D pins of the 16 DROP_COUNT registers and of read data bits 0 and 1.

``scripts/eco_1_1.py`` writes ``eco/cse_1_1.eco`` from the netlist and DEF of release 1.0.1 (eco run 2, commit f7a2e3d). Each net is found by a query on registers, cell types and the inverters and buffers between them, and the script stops when a query finds no net or more than one. The nets it found are listed below.

.. table:: Nets found by query

   =======================  ====================  ==================================================
   Function                 Net                   Query
   =======================  ====================  ==================================================
   overrun_clear, inverted  u_regs._0250_         QN of u_regs.overrun_clear
   count_clear, inverted    u_regs._0007_         QN of u_regs.copy_data[2]
   quarter edge, no reset   u_ingress._0679_      AND2 of the ingress whose inputs trace to
                                                  quarter_phase and to the inverted core reset
   drops of the period      u_ingress._0778_,     the input of the AND2 before each
                            _0771_, _0775_        drops_pending D that the other bits do not share
   DROP_COUNT D, bits 0     u_ingress._0899_ and  D of each register, and the input of the inverter
   to 15                    15 more               that drives it where one does (bits 1 to 6, 8 and
                                                  10 to 13)
   read of registers 0      u_regs._0432_         the AND3 with copy_address[3] low whose twin has it
   to 7                                           high
   register number 0 or 8   u_regs._0364_         AND2 of copy_address[2] low and the AND2 of
                                                  copy_address[1:0] low
   read data D, bits 0, 1   u_regs._0690_,        D of u_regs.access_read_data[0] and [1]
                            u_regs._0804_
   =======================  ====================  ==================================================

``make eco-file-check`` writes the file again from the 1.0.1 layout and compares it with the committed one. It was seen to fail on a copy of the committed file with one spare's name changed (spare_core_0_ao22_2 for ao22_3), and the script stops with exit 2 on a netlist with no cell.

The clear is K = overrun_clear and count_clear and quarter_phase and not reset. A NOR2 of the two QN nets gives the first pair, a NAND2 with u_ingress._0679_ gives the complement of K, a buffer drives it to the 16 bits, and an inverter gives K to the three multiplexers. Bits 0 to 2 take an AO22 (old D and not K, or K and the period's drops). Bits 3 to 15 take an AO22 as an AND2 of the old D and not K, or, where an inverter drives the old D and an AOI21 lies nearer, an AOI21 of that inverter's input and K. For IDENTITY, a NAND2 of the read of registers 0 to 7 and register number 0 gives the complement of the read of register 0, an AO22 takes it out of bit 0, and an AO22 adds it to bit 1.

2. Spares
=========

The script takes each spare from the group nearest the cell it serves, the multiplexers and the read data first. The 23 spares used, their places (lower left corner, um) and their distance from the cell or cells they serve are these.

.. table:: Spare cells used

   ===========================  ===========  ===============  ========  ==========================================
   Spare                        Cell         Place            Distance  Drives
   ===========================  ===========  ===============  ========  ==========================================
   spare_quarter_2_nand2_0      NAND2x1      65.66, 28.35     10.8      cse_1_1_identity_read_n
   spare_quarter_2_ao22_4       AO22x1       63.56, 28.89     12.8      read data bit 0 D
   spare_quarter_2_ao22_0       AO22x1       67.39, 28.35     8.4       read data bit 1 D
   spare_quarter_2_ao22_3       AO22x1       68.90, 28.08     8.8       drop_count[0] D
   spare_quarter_2_ao22_2       AO22x1       68.36, 28.35     10.9      drop_count[1] D
   spare_quarter_2_ao22_1       AO22x1       67.88, 28.35     11.1      drop_count[2] D
   spare_core_0_ao22_3          AO22x1       89.96, 30.51     16.4      drop_count[7] D
   spare_quarter_3_ao22_0       AO22x1       72.85, 55.62     16.8      drop_count[9] D
   spare_quarter_3_ao22_2       AO22x1       73.93, 55.89     16.5      drop_count[14] D
   spare_quarter_3_ao22_1       AO22x1       73.44, 56.16     17.6      drop_count[15] D
   spare_quarter_2_aoi21_0      AOI21x1      66.31, 28.35     9.6       drop_count[3] D
   spare_core_0_ao22_4          AO22x1       90.50, 29.97     18.4      drop_count[4] D
   spare_core_0_aoi21_0         AOI21x1      92.77, 29.97     19.5      drop_count[5] D
   spare_core_0_ao22_0          AO22x1       94.18, 29.70     19.2      drop_count[6] D
   spare_quarter_3_ao22_3       AO22x1       74.47, 56.16     19.2      drop_count[8] D
   spare_quarter_3_aoi21_0      AOI21x1      71.93, 55.89     17.7      drop_count[10] D
   spare_core_0_ao22_1          AO22x1       94.50, 30.51     19.6      drop_count[11] D
   spare_quarter_3_ao22_4       AO22x1       69.01, 56.16     20.2      drop_count[12] D
   spare_core_0_ao22_2          AO22x1       94.99, 29.97     23.1      drop_count[13] D
   spare_quarter_2_nor2_0       NOR2x1       65.99, 28.35     6.8       cse_1_1_count_clear_taken
   spare_core_0_nand2_0         NAND2x1      92.12, 29.97     18.5      cse_1_1_count_clear_raw_n
   spare_quarter_2_buffer_0     BUFx2        65.12, 28.08     12.8      cse_1_1_count_clear_n (16 bits)
   spare_quarter_2_inverter_5   INVx2        64.91, 28.08     13.1      cse_1_1_count_clear (mux and AOI21)
   ===========================  ===========  ===============  ========  ==========================================

The three groups nearest the change give all their AO22 and AOI21 cells. Their logic spares left for the next change are these. The next groups, spare_quarter_0 (36 um from the DROP_COUNT registers) and spare_quarter_1 and spare_core_1 (about 45 um), are untouched, with five AO22 each.

.. table:: Spares left in the groups used

   ==============  ====================================================
   Group           Left
   ==============  ====================================================
   core_0          buffer 1, inverter 7, NOR2 1, OAI21 1, XOR2 3
   quarter_2       inverter 5, OAI21 1, XOR2 1
   quarter_3       buffer 1, inverter 6, NAND2 1, NOR2 1, OAI21 1, XOR2 1
   ==============  ====================================================

3. Stage
========

``make eco ECO=eco/cse_1_1.eco`` ran the file on the 1.0.1 database with the 1.0.1 parasitics (84 s, 4 threads). The file holds only disconnect and connect commands, so fill stayed in place and no cell was legalized.

.. code-block:: text

   ECO cse_1_1
     change file            eco/cse_1_1.eco
     repairs                none
     cells added                 0
     cells resized               0
     cells removed               0
     cells moved                 0
     nets rerouted              65
     route violations            0
     worst setup slack           91.6 ps before,      16.3 ps after
     worst hold slack             3.4 ps before,       1.8 ps after

The 65 nets are the 23 new nets, the 29 nets of the design that gained or lost a pin and the 13 tie nets of the three groups. Compared net by net, the 1.1 DEF differs from the 1.0.1 DEF in 67 nets: the detailed router also moved the wires of two nets of the register block beside them (net4147 and net7533), whose pins did not change. The configuration's goal therefore holds nets_rerouted at 67. The stage's slack after the change is on the layout tool's own extraction, which differs from sign-off's, so the figures below are on sign-off's parasitics (the open extractor's ``7_eco_rcx.spef``).

4. Timing of the changed logic
==============================

``make change-paths`` reports the worst paths through the outputs of the 23 connected spares, in both modes at both corners, in one session each (layout tool's timer, sign-off's parasitics). The worst setup path of the block is now through the change: from u_ingress.next_index[1] through the drop decision and the saturating sum to drop_count[11]. Its last stages are the sum's inverter (INVx1, 29.3 ps) driving 4.0 fF of wire to spare_core_0_ao22_1 19.6 um away, and that AO22x1 (52.5 ps) driving the wire back to the register.

.. code-block:: text

   Paths through 23 connected spare outputs at SS, constraints cse_func.sdc
   Worst setup slack through the spares: 23.7 ps (18 endpoints)
       23.7  spare_core_0_ao22_1    u_ingress.next_index[1]$_SDFFE_PP0P_/QN -> u_ingress.drop_count[11]$_SDFFE_PP0P_/D
       32.7  spare_core_0_ao22_2    u_ingress.next_index[1]$_SDFFE_PP0P_/QN -> u_ingress.drop_count[13]$_SDFFE_PP0P_/D
   Worst hold slack through the spares: 129.8 ps (18 endpoints)

   Paths through 23 connected spare outputs at FF, constraints cse_func.sdc
   Worst setup slack through the spares: 403.9 ps (18 endpoints)
   Worst hold slack through the spares: 50.6 ps (18 endpoints)
       50.6  spare_quarter_2_aoi21_0  u_regs.overrun_clear$_SDFF_PP0_/QN -> u_ingress.drop_count[3]$_SDFFE_PP0P_/D

.. table:: Worst paths through the change (ps)

   =====  ======  ==============  =============
   Mode   Corner  Setup           Hold
   =====  ======  ==============  =============
   func   SS      +23.7           +129.8
   func   FF      +403.9          +50.6
   shift  SS      +9,020.6        +129.8
   shift  FF      +9,506.1        +50.5
   =====  ======  ==============  =============

In shift mode the changed logic is timed at clk_scan's 10 ns, and its worst hold paths are the same as in func mode.

5. 1.0.1 against 1.1
====================

The own checks ran on the 1.1 layout with sign-off's parasitics (``make own-checks`` with the 1.1 DEF, SPEF and netlist and the revision 2 design file). Sign-off's equivalence, structure and frozen checks ran alone on the same layout (``signoff run signoff/cse_1_1.toml --only equiv,frozen,goals,structure``), before the complete run of section 6.

.. table:: Release 1.0.1 against 1.1

   ===============================  =====================  =====================
   Item                             1.0.1 (eco 2, s10)     1.1 (eco 3)
   ===============================  =====================  =====================
   Cells, placed and routed         111,909                111,909
   Spare cells in use               0                      23 of 870
   Worst setup, SS, func            +92.1 ps               +23.7 ps (change paths)
   clk_core insertion, later timer  348.56 ps              348.56 ps
   The two timers, clk_core, SS     0.23 ps apart          0.23 ps apart
   Skew, SS and FF                  55.94 and 40.85 ps     55.94 and 40.85 ps
   Crossings, worst setup and hold  +137.6 and +10.8 ps    +137.6 and +10.9 ps
   Utilization, SLVT                53.8%, 3.7%            53.8%, 3.7%
   Scan chains                      16, pattern shifts     16, pattern shifts
   Four-state reset check           pass                   pass (revision 2 RTL
                                                           and 1.1 netlist)
   Equivalence with its synthesis   pass                   pass (6 of 6, revision
                                                           2 synthesis)
   Frozen against the start         7 of 7 (1.0)           7 of 7 (1.0.1)
   ===============================  =====================  =====================

6. Sign-off
===========

Run s11 signed off the 1.1 layout with every check (``signoff run signoff/cse_1_1.toml -j 12 --record``, commit c70badf, 18:31 to 19:55 UTC) and wrote the rows of cse_1_1 in runs/signoff.csv. It gave SIGNOFF PASS with 30 checks passed, its equivalence against the revision 2 synthesis, its logic check against the revision 2 RTL (7 of 7, with 241 of 71,041 compare points on random cycles, in the correlator's replica registers), frozen 7 of 7 (no change in base layers, placement, clock tree, ports, pins, pin order or outline) and goals 7 of 7. Its worst setup slack is +24.04 ps at SS in func mode on the drop_count[11] path of section 4, and its worst hold +6.66 ps at FF, as in 1.0.1. The sign-off records (release 1.1) give the excerpts, and the release run s12 from a clean checkout of 5cf617b, which gave SIGNOFF PASS with every recorded figure compared.

7. Not run
==========

* The two neighbouring nets that the detailed router moved were not held in place. The help's way of holding wires (special nets spliced back into the DEF) was not tried, so the goal counts them.
* Spares were chosen by distance alone, not by the slack of their paths. The worst path of section 4 runs through the sum's inverter and an AO22 19.6 um away, and an AOI21 on the inverter's input in place of both was not tried.
* The project's equivalence job gave no answer on the routed netlist, on 1.1 as on 1.0.1 (tools notes, section 4). Sign-off's equivalence and logic checks prove the 1.1 netlist.
* The complete sign-off of releases 1.0 and 1.0.1 on revision 1 with this change's scripts (``make signoff-1-0``) had not run when this record was written. It ran later as run s13 (8902f0b), which gave SIGNOFF PASS for both configurations with the release bars (Sign-off records: release 1.1, section 3).
