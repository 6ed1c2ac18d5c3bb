=========
Run Table
=========

Each run that decided something has a record beside this table. Timing is at the slow corner (SS) for setup and the fast corner (FF) for hold, with the specification's derates and uncertainty. Cell area excludes SRAMs, taps and fill.

.. table:: Runs

   =======  ==============  ==============  ===========  ========  =========  ========  ===  =================  ==========================
   Run      Commit          Stage reached   WNS (ps)     TNS (ps)  Hold (ps)  Overflow  DRC  Cells, area (um2)  Record
   =======  ==============  ==============  ===========  ========  =========  ========  ===  =================  ==========================
   synth 1  before 7e3349b  synthesis       -191.6 est.  -25,854   n/a        n/a       n/a  87,070, 13,373     synth_1_first_count.rst
   place 1  before 62c5e1a  detailed place  -116.9       -7,029    n/a        0         n/a  102,334, 16,442    place_1_ready_input.rst
   route 1  before 6d09e43  detailed route  +14.2        0         +9.6       41 adj.   0    103,733, 16,607    route_1_first_layout.rst
   place 2  a488ee5         detailed place  -41.6        -938      n/a        n/a       n/a  102,588, 16,475    place_1_ready_input.rst
   place 3  31045bf         detailed place  -39.6        -204      n/a        n/a       n/a  100,794, 16,722    place_2_full_adder.rst
   place 4  da13f4f         detailed place  -1.5         -1.5      n/a        n/a       n/a  107,508, 17,370    place_2_full_adder.rst
   route 3  6a4b45a         GDS             +69.3        0         +1.6       20 adj.   0    115,790, 18,173    route_3_committed_flow.rst
   route 4  e806c2a         GDS             +78.1        0         +6.1       40 adj.   0    110,898, 17,987    route_4_clock_root.rst
   s1       148ad84         sign-off        +83.5        0         +6.1       n/a       0    110,898, 17,987    signoff_1_complete.rst
   s2       d8468f1         make signoff    +83.5        0         +6.1       n/a       0    110,898, 17,987    signoff_1_complete.rst
   route 5  0760956         GDS after ECO   +91.6        0         +6.7       23 adj.   0    111,905, 18,090    route_5_release_layout.rst
   s4       2308923         make signoff    n/a          n/a       n/a        n/a       n/a  111,905, 18,090    signoff_2_release.rst
   s3       2308923         partial record  +92.1        0         +5.6       n/a       0    111,905, 18,091    signoff_2_release.rst
   r1       850124d         release         +92.1        0         +5.6       n/a       0    111,905, 18,091    signoff_2_release.rst
   eco 2    f7a2e3d         GDS after ECO   +92.1        0         +6.7       n/a       0    111,909, 18,091    eco_2_select_drivers.rst
   s5       2793fd5         make signoff    n/a          n/a       n/a        n/a       n/a  111,909, 18,091    signoff_3_release_1_0_1.rst
   s6       8dc864a         make signoff    n/a          n/a       n/a        n/a       n/a  111,909, 18,091    signoff_3_release_1_0_1.rst
   s7       994315c         sign-off 1.0.1  +92.1        0         +6.7       n/a       0    111,909, 18,091    signoff_3_release_1_0_1.rst
   r2       b7b2e68         release 1.0.1   not ended    n/a       n/a        n/a       n/a  111,909, 18,091    signoff_3_release_1_0_1.rst
   s8       a672c79         record of 1.0   +92.1        0         +5.6       n/a       0    111,905, 18,091    signoff_4_one_step.rst
   s9       b02644d         make signoff,   +92.1        0         +6.7       n/a       0    111,909, 18,091    signoff_4_one_step.rst
                            release, 1.0.1
                            failed
   s9p      572e2da         power and IR    n/a          n/a       n/a        n/a       n/a  111,909, 18,091    signoff_4_one_step.rst
                            of 1.0.1
   s10      89aceeb         make signoff,   +92.1        0         +6.7       n/a       0    111,909, 18,091    signoff_4_one_step.rst
                            release
   pm10     89aceeb         mutant proofs   n/a          n/a       n/a        n/a       n/a  n/a                signoff_4_one_step.rst
   eco 3    ca396cf         GDS after ECO,  +24.0        0         +6.7       n/a       0    111,909, 18,091    eco_3_revision_2.rst
                            release 1.1
   s11      c70badf         record of 1.1   +24.0        0         +6.7       n/a       0    111,909, 18,091    signoff_5_release_1_1.rst
   s12      5cf617b         make signoff,   +24.0        0         +6.7       n/a       0    111,909, 18,091    signoff_5_release_1_1.rst
                            release 1.1
   s13      8902f0b         make            +92.1        0         +6.7       n/a       0    111,909, 18,091    signoff_5_release_1_1.rst
                            signoff-1-0,
                            release
   rtl 1    618b0a6         RTL and tests   n/a          n/a       n/a        n/a       n/a  n/a                rtl_1_five_faults.rst
   route 6  585257c         GDS after ECO,  +38.0        0         +6.0       4 adj.    0    113,963, 18,215    route_6_release_1_2.rst
                            release 1.2
   s14      5090a25         stopped         n/a          n/a       n/a        n/a       n/a  113,054, 18,081    signoff_6_release_1_2.rst
   pm11     585257c         mutant proofs   n/a          n/a       n/a        n/a       n/a  n/a                signoff_6_release_1_2.rst
   s15      7cdd741         record of 1.2   +54.8        0         +3.3       n/a       0    113,963, 18,215    signoff_6_release_1_2.rst
   rtl 2    88b9428         RTL and tests   n/a          n/a       n/a        n/a       n/a  n/a                rtl_2_turn_list.rst
   route 7  ce71997         GDS after ECO,  +47.1        0         +6.7       9 adj.    0    115,413, 18,581    route_7_release_1_3.rst
                            release 1.3
   s16      a1cc416         make signoff,   +53.2        0         +5.9       n/a       0    115,413, 18,581    signoff_7_release_1_3.rst
                            gatesim failed
   pm12     e48c94f         mutant proofs   n/a          n/a       n/a        n/a       n/a  n/a                signoff_7_release_1_3.rst
   s17      06b9459         make signoff,   +53.2        0         +5.9       n/a       0    115,413, 18,581    signoff_7_release_1_3.rst
                            record of 1.3
   s18      2bf818f         make signoff,   +53.2        0         +5.9       n/a       0    115,413, 18,581    signoff_7_release_1_3.rst
                            release
   pm12b    06b9459         mutant 31       n/a          n/a       n/a        n/a       n/a  n/a                signoff_7_release_1_3.rst
                            proofs
   rtl 3    803aea6         RTL and tests   n/a          n/a       n/a        n/a       n/a  n/a                rtl_3_yield_bound.rst
   route 8  be973bd         GDS after ECO,  +95.7        0         +7.3       9 adj.    0    115,895, 18,566    route_8_release_1_4.rst
                            release 1.4
   pm13     466f147         mutant proofs   n/a          n/a       n/a        n/a       n/a  n/a                signoff_8_release_1_4.rst
   s19      f06e23c         make signoff,   +101.4       0         +7.6       n/a       0    115,895, 18,566    signoff_8_release_1_4.rst
                            record of 1.4
   s20      c534075         make signoff,   +101.4       0         +7.6       n/a       0    115,895, 18,566    signoff_8_release_1_4.rst
                            release
   rtl 4    fd95748         RTL and tests   n/a          n/a       n/a        n/a       n/a  n/a                rtl_4_chain_end.rst
   route 9  7571cf6         GDS after ECO,  +92.1        0         +4.3       40 adj.   0    114,656, 18,466    route_9_release_1_5.rst
                            release 1.5
   pm14     da828b9         mutant proofs   n/a          n/a       n/a        n/a       n/a  n/a                signoff_9_release_1_5.rst
   s21      da828b9         make signoff,   +99.8        0         +5.4       n/a       0    114,656, 18,466    signoff_9_release_1_5.rst
                            record of 1.5
   s22      dcca6fd         make signoff,   +99.8        0         +5.4       n/a       0    114,656, 18,466    signoff_9_release_1_5.rst
                            release,
                            stopped
   =======  ==============  ==============  ===========  ========  =========  ========  ===  =================  ==========================

Route run 2 is recorded in route_2_core_insertion.rst, and the clock-tree trials in cts_1_insertion_delay.rst and cts_2_sram_clock_pins.rst, which ran on databases before scan stitching, and in cts_3_root_multiplexer.rst, which ran on the placed database of 735848e.

The clock-tree trials of route run 5 are recorded in cts_4_gate_columns.rst, and its spare cells and the ECO stage in eco_1_stage.rst. From route run 5 on, the timing figures of the table are those of the open extractor with the kit's via resistances, which gives sign-off's parasitics, while the earlier rows used the layout tool's own extraction (5.4 ps of setup slack lower on route 4).

Run s1 is the complete sign-off run of the route 4 layout (``signoff run signoff/cse.toml``, every check in both modes at every corner). It ran from a clean checkout of commit 148ad84, which changed only the testbench and its cases, and gave SIGNOFF PASS, and the project's own checks passed on the same layout. Its figures are in signoff.csv, which the sign-off command writes with ``--record`` and later runs compare with.

Run s2 is ``make signoff`` on a clean checkout of d8468f1, which took 2 hours 9 minutes. It rebuilt the netlist and the final DEF of route 4 byte for byte, the command gave SIGNOFF PASS with 29 checks passed (the record check among them), and the own checks and the hand-off views passed. The target itself then reported the command as failed, because it compared the whole verdict line with "SIGNOFF PASS". It now matches the verdict's first words, and the corrected test was seen to pass on that run's log and to fail on the same log with an OPEN verdict. The whole target has not been run again since.

Runs s4, s3 and r1 signed off release 1.0 on one build of the route 5 layout: make signoff from a clean checkout of 2308923 with an empty build folder (s4), whose command step stopped because a release run writes no record, a partial run that wrote the record (s3), and the release run of every check from a clean checkout of 850124d, which gave SIGNOFF PASS with nothing pending (r1). Their hold figure is that of the shift mode (+5.6 ps), and that of func mode is +6.7 ps.

Eco run 2 is release 1.0.1, the 1.0 layout after eco/cse_1_0_1.eco, which adds the select drivers of the root multiplexers. Its timing figures come from the sign-off command's partial run on that layout. Runs s5 and s6 were make signoff with the two configurations side by side, and each lost the 1.0.1 command to the machine's memory limit after its route, hand-off and own checks had passed. Run s7 signed off the 1.0.1 configuration alone on their build, and r2 is its release run.

Run s8 is the complete run with ``--record`` of the 1.0 configuration, which rewrote its rows of signoff.csv unchanged, so every row of the record now comes from a complete run (s7 for 1.0.1). Run s9 is make signoff with the release bars in one step, from a clean checkout of b02644d with an empty build folder. b02644d is not in the history: its files were those of a672c79, which holds that record, with the record of run s8 added. It rebuilt both layouts, built and tested the hand-off views, ran the own checks and gave SIGNOFF PASS for the 1.0 configuration. On 1.0.1 its power and IR checks ran out of time, and every other check passed. Its row gives the figures of the 1.0.1 configuration, and those of 1.0 equal the row of s8.

Run s10 is make signoff with the release bars in one step from a clean checkout of 89aceeb, which holds the record, with an empty build folder. It gave SIGNOFF PASS for both configurations, with every recorded figure compared. Its row gives the figures of the 1.0.1 configuration, and those of 1.0 equal the row of s8. Run pm10 is make prove-mutants on a clean checkout of the same commit.

Eco run 3 is release 1.1, the 1.0.1 layout after eco/cse_1_1.eco, which builds revision 2 of the register map from 23 spare cells in metal only. Its timing figures are those of the sign-off command's run s11 on that layout (commit c70badf holds the same change file with its configuration and hand-off views). Run s11 is the complete run of the 1.1 configuration with ``--record``, which wrote its rows of signoff.csv. Run s12 is make signoff with the release bars in one step from a clean checkout of 5cf617b, which holds that record, with an empty build folder, and gave SIGNOFF PASS with every recorded figure compared.

Run s13 is make signoff-1-0 with the release bars from a clean checkout of 8902f0b, which holds the scripts of release 1.1, with an empty build folder. It rebuilt the three layouts byte for byte, built the 1.0.1 hand-off views equal to the committed ones, passed the own checks, and gave SIGNOFF PASS for the 1.0 and 1.0.1 configurations on revision 1, each with its recorded figures compared. Its row gives the figures of the 1.0.1 configuration, and those of 1.0 equal the row of s8.

RTL run 1 mends five faults at the ports that releases 1.0 to 1.1 share: the alternation of overlapping cells with an idle chain, the fifth cell's eviction of every filling slot, a held threshold one window too long, replica reads that hung under fast input and ring writes performed after a short core reset. Its commits are 618b0a6 and d1b8fb0 for the RTL and unit tests and a98b2c0 for the bench. Route run 6 is the new layout of release 1.2 that carries them, with the clock-tree stage changed to close the insertion delay (f77b9b4), the signal pins of 1.0 to 1.1 (4784e0e) and one clock gate resized by the release change file (585257c). Its timing figures are those of the final stage on the layout tool's extraction, and the own checks' figures are in its record.

Run s14 was the complete sign-off of the first layout of 1.2, whose pins had moved, and was stopped when the layout with frozen pins replaced it. Run s15 is the complete run with ``--record`` of release 1.2 on the build of route run 6, which gave SIGNOFF PASS and wrote the rows of cse_1_2 in signoff.csv. Run pm11 is make prove-mutants on the mended RTL.

RTL run 2 adds the turn list, so that overlapping cells are served in turn at any distance (commits 88b9428 for the RTL and model, 4962f6c for the unit and model tests, b796375 and 06b9459 for the bench). Route run 7 is the new layout of release 1.3 with the scripts of 1.2, ended by a change file of timing repairs only (ce71997). Its timing figures are those of the final stage on the layout tool's extraction, and the own checks' figures are in its record. Run s16 was make signoff with ``--record`` on a clean checkout of a1cc416 with an empty build folder, which failed on the gate simulation of run scheduling, and run s17 is the same on 06b9459, where the new parts stand in run admission_order. Run s17 gave SIGNOFF PASS and wrote the rows of cse_1_3 in signoff.csv, and run s18 is make signoff with the release bars on 2bf818f, which holds them. Run pm12 is make prove-mutants on the RTL of 1.3, and run pm12b gave the undecided proof of survivor 31 more time and a second engine.

RTL run 3 bounds the yield of the turn list by the chain's end, so that overlapping cells whose blocks move by a few samples between bursts alternate and a cell that ends well before an overlapping pair keeps its bursts (commits 803aea6 for the RTL, model and unit test, 471d319 for the model tests, 934422e to f06e23c for the bench). Route run 8 is the new layout of release 1.4 with the scripts of 1.3 (be973bd). Its setup and hold figures are those of the release change file on the open extractor's parasitics, and the own checks' figures are in its record. Run pm13 is make prove-mutants on the RTL of 1.4. Run s19 is make signoff with ``--record`` on a clean checkout of f06e23c with an empty build folder, which gave SIGNOFF PASS and wrote the rows of cse_1_4 in signoff.csv, and run s20 is make signoff with the release bars on c534075, which holds them.

RTL run 4 bounds the yield of the turn list by the chain's true end at 7.68 Msps, 925 samples rather than 900, and ends a choice that finds no candidate without acting (commits fd95748 for the RTL, model and model tests, 83cc552 for the broadcast-channel unit test, 96de0ee and 2b4f4ee for the specifications, 336e96d to fdcc452 for the bench, da828b9 for the planted faults). Route run 9 is the new layout of release 1.5 with the scripts of 1.4 (7571cf6). Its setup and hold figures are those of the release change file on the open extractor's parasitics, the hold figure in mode shift, and the own checks' figures are in its record. Run pm14 is make prove-mutants on the RTL of 1.5. Run s21 is make signoff with ``--record`` on a clean checkout of da828b9 with an empty build folder, which gave SIGNOFF PASS and wrote the rows of cse_1_5 in signoff.csv. Run s22, make signoff with the release bars on dcca6fd, which holds them, was stopped without a verdict before its gate simulation had ended.
