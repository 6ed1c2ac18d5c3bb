# cse: cell search and beam measurement engine

`cse` is the cell search and beam measurement engine of a 5G NR handset modem, one hardened block between the digital front end and the demodulator. It correlates two-antenna samples at 7.68 Msps against the three primary synchronization sequences at five frequency offsets with 64 correlator lanes, estimates the fractional offset, transforms the block's symbols, detects the secondary sequence among 336, equalizes the broadcast channel and combines its LLRs across blocks and bursts for an external polar decoder, and measures 32 cells by 8 beams. It is built in ASAP7 at a 1.125 GHz core clock with 13 SRAM macros, from RTL to GDS, in one flat level.

![Routed layout](doc/images/cse_routed.png)

The picture shows the delivered layout of release 1.5 (485.35 x 97.20 um core) without its supply mesh and fill: the clock generator and ring node at the west end, the quarter-clock control with its SRAMs on the north edge, the correlator array with the sample-buffer, replica and candidate SRAMs on the south edge, and the half-clock chain with the transform and LLR SRAMs at the east end. It is made by `make route` from commit 7571cf6 (route run 9) and scaled to 1,000 pixels.

## Releases

| Release | Layout | Register map | Sign-off configuration | Hand-off views |
|---|---|---|---|---|
| 1.0 | route run 5, commit 0760956, after eco/release.eco | revision 1 | signoff/cse.toml | none committed |
| 1.0.1 | 1.0 after eco/cse_1_0_1.eco (eco run 2, commit f7a2e3d) | revision 1 | signoff/cse_1_0_1.toml | handoff/1.0.1 |
| 1.1 | 1.0.1 after eco/cse_1_1.eco (eco run 3, commit ca396cf), metal only | revision 2 | signoff/cse_1_1.toml | handoff/1.1 |
| 1.2 | new layout with the pins of 1.0 to 1.1, route run 6, commit 585257c, after eco/release_1_2.eco | revision 2 | signoff/cse_1_2.toml | handoff/1.2 |
| 1.3 | new layout with the pins of 1.0 to 1.2, route run 7, commit ce71997, after eco/release_1_3.eco | revision 2 | signoff/cse_1_3.toml | handoff/1.3 |
| 1.4 | new layout with the pins of 1.0 to 1.3, route run 8, commit be973bd, after eco/release_1_4.eco | revision 2 | signoff/cse_1_4.toml | handoff/1.4 |
| 1.5, delivered | new layout with the pins of 1.0 to 1.4, route run 9, commit 7571cf6, after eco/release_1_5.eco | revision 2 | signoff/cse_1_5.toml | handoff/ |

Release 1.5 bounds the turn list's yield by the chain's true end at 7.68 Msps: the chain is free up to 924.5 samples after the admitted end sample, not 900, because its symbol 3 load waits for the broadcast-channel unit's symbol 1 step, so a candidate now yields to a listed timing up to 675 samples after it, not 650 (runs/rtl_4_chain_end.rst). Two overlapping cells whose blocks end 651 to 667 samples apart are then served in turn, where release 1.4 served the earlier one in every burst, and a cell 700 samples before an overlapping pair still keeps its bursts. The rule holds for input at 7.68 Msps or slower, and the Cell Search Engine Interface, section 7.3, states what faster input does. Release 1.5 also ends an admission choice that finds no candidate without acting, where release 1.4 could send one candidate's drop report twice. Release 1.4 is built and signed off at commit acf1ed3, where eco/release_1_4.eco and signoff/cse_1_4.toml run. Both stay in this tree but are not part of its build or CI.

Release 1.4 decides a yield of the scheduler's turn list from the chain's end and the admission limit alone: a candidate yields to a listed timing of another candidate, served longer ago, that ends at most 650 samples after it (runs/rtl_3_yield_bound.rst). Two overlapping cells then also alternate when their blocks move by a few samples between bursts, and a cell whose block ends well before an overlapping pair keeps its bursts. Release 1.3 failed both, because it compared the distance exactly with a reach measured from the candidate that was in the chain. Release 1.3 is built and signed off at commit e203e8b, where eco/release_1_3.eco and signoff/cse_1_3.toml run. Both stay in this tree but are not part of its build or CI.

Release 1.3 serves two cells of different primary sequences whose blocks overlap in every burst in turn at any distance at which the chain can take only one of them, by a turn list in the scheduler (runs/rtl_2_turn_list.rst). Release 1.2 did so only when the blocks ended within PEAK_HOLD + 4 samples of each other. Release 1.2 is built and signed off at commit 1750b0f, where eco/release_1_2.eco and signoff/cse_1_2.toml run. Both stay in this tree but are not part of its build or CI.

Release 1.2 mends five faults at the ports that releases 1.0 to 1.1 share: cells of different primary sequences whose blocks overlap were not served in turn when the chain was idle, a fifth cell sent every filling slot, the raised threshold lasted one window too long, replica reads hung while samples came every 128 core cycles or faster, and a ring write could be performed after a short core reset (runs/rtl_1_five_faults.rst). Releases 1.0 to 1.1 are built and signed off at commit 3a5e0dd (`make signoff` and `make signoff-1-0` there), where their change files, eco/cse_1_1.eco's generator scripts/eco_1_1.py and scripts/change_paths.tcl still run. They stay in this tree but are not part of its build or CI.

Revision 2 of the register map lets the host clear DROP_COUNT with a CONTROL write of bits 1 and 2, and IDENTITY reads 0x0C5E0002 (Cell Search Engine Interface, section 10). rtl/, tb/, tests/ and model/ hold revision 1, and eco/cse_1_1.patch turns a copy of them into revision 2 (`make rev2`, build/rev2), which design_1_1.json names and the layout is made from. Both revisions carry the mends of 1.2 to 1.5.

## Targets and measured results

Each figure names the commit and the run that produced it, as the run table in runs/ lists them. The figures are those of the delivered layout, release 1.5 (route run 9, commit 7571cf6). Timing figures are on sign-off's parasitics. Insertion delay and skew are the later of the layout tool's timer and the open timer, which sign-off runs. The figures of 1.0 to 1.4 are in the release notes.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup, SS, func | no negative slack | +99.8 ps (worst, clk_core, from u_correlator.replica_a[8] to u_correlator.job_operands[15]; 1.4: +101.4 ps) | da828b9, s21 |
| Hold, FF, func and shift | not below +5 ps | +8.0 ps in mode func, +5.4 ps in mode shift (scan_in[15] to the scan input of u_ring_node.ring_out_data[1]; 1.4: +7.6 ps) | da828b9, s21 |
| Slack in every mode and corner, sign-off | no negative slack | 36 of 36 items pass | da828b9, s21 |
| Crossings among the synchronous clocks, SS and FF | positive | worst setup +153.6 ps (clk_core to clk_quarter, SS), worst hold +14.2 ps (clk_core to clk_quarter, FF) | 7571cf6, route 9 own checks |
| Insertion delay at SS, later timer | 350 ps (clk_core), 420 ps (divided) | 341.06 ps (clk_core), 340.30 and 329.28 ps | 7571cf6, route 9 own checks |
| The two timers on the latest sink of each clock | within 1 ps | 0.07 ps at most | 7571cf6, route 9 own checks |
| Skew within each domain, SS and FF | at most 80 ps | 40.1 ps (clk_quarter, SS), 30.9 ps (clk_core, FF) | 7571cf6, route 9 own checks |
| Utilization after routing | 52% at the start | 54.6% (114,656 cells with 846 spare cells, 13 SRAMs) | 7571cf6, route 9 own checks |
| Die area | at most 49,712 um2 | 49,711.5 um2 | da828b9, s21 |
| Signal pins | as in releases 1.0 to 1.4 | 318 of 318 at their frozen shapes, LEF equal to handoff/1.4 | 7571cf6, route 9 floorplan check and make handoff |
| SLVT cells | at most 25% | 4.4% | 7571cf6, route 9 own checks |
| Scan chains | 16, chains 0 to 14 within 5% | 16, within 0.1%, a pattern shifts through every chain of the final netlist | 7571cf6, route 9 own checks |
| Four-state reset check | no control output unknown after reset | pass on the revision 2 RTL and the 1.5 netlist | 7571cf6, route 9 own checks |
| Router violations | none | 0 | 7571cf6, route 9 and s21 |
| Equivalence of the 1.5 netlist | with the revision 2 synthesis, and against the revision 2 RTL | 6 of 6, and 7 of 7 (191 of 71,623 compare points on random cycles) | da828b9, s21 |
| Mended rules, each fault planted again fails its bench run | all caught | 9 of 9 caught (yield_short, stale_choice, yield_far, turn_yield, admission_wait, every_eviction, hold_newest, replica_stall, request_in_reset) | da828b9, s21 |
| Sustained input rate (bench figure sustained_msps) | at least 7.68 Msps | 8.75 Msps | da828b9, s21 |
| Bench runs, revision 2 | all pass | 17 of 17 items, the twelve runs with the parts of admission, fairness, scheduling, admission_order, ring_access and ring_forward, 150 s together | da828b9, s21 |
| Bench runs, revision 1 | all pass | 11 of 11 runs | da828b9, CI |
| Unit and model tests, both revisions | all pass | ingress, array, chain, pbch (34 checks) and control (18 checks), 211 model tests on revision 1 and 226 on revision 2 | da828b9, CI |
| Coverage of lines and branches | at least 90% each | 98.7% of lines (3,961 of 4,015) and 96.9% of branches (1,924 of 1,985) | da828b9, s21 |
| Mutants caught, all modules and control logic | at least 85% of 30 and 70% of 20 | 27 of 30 (90%) and 16 of 20 (80%), survivors 8, 30, 31, 91, 98, 101 and 102 | da828b9, s21 |
| Survivors proved on their units | all equivalent or caught | 8, 30, 97 and 101 proved (97 and 101 are 98 and 102 of the draw), 100 (101) caught by the array unit test, 90 (91) proved for resets of two cycles or more, its one-cycle test-mode reset undecided, 31 undecided (its proof did not end in 1,200 s on 1.5 in pm14, nor on 1.4 in pm13, nor in 5,400 s with either of two engines on 1.3 in pm12b; open) | da828b9, make prove-mutants run pm14 |
| IR drop, static, per rail | at most 2.5% | 1.49% (VDD) and 1.44% (VSS), estimate | da828b9, s21 |
| DRC, LVS, gate simulation | pass | pass (DRC 3 of 3 with 0 violations in the judged rules, LVS 7 of 7, gate simulation 24 of 24) | da828b9, s21 |
| Committed hand-off views equal the built ones | equal | 6 of 6 | da828b9, s21 |
| Peak latency from the last sample's write | at most 24 core cycles | 23 cycles (largest in the array unit test) | d1b8fb0, array unit test |
| Chain end after the admitted end sample, 7.68 Msps | within CHAIN_SPAN, 925 samples | at most 924.5 samples by the unit figures, 901 to 917 measured | fd95748, RTL run 4 |
| Cells | about 50,000 estimated | 101,533 synthesized standard cells of revision 2, 114,656 placed and routed (with taps, spares, clock tree and repair buffers, without fill) | 7571cf6, route 9 |
| Power, run test=workload, TT | reported | 88.32 mW, estimate | da828b9, s21 |
| Stand-alone constraints against the working ones | within 2 ps | 66 of 66 figures within 0.01 ps | 7571cf6, make handoff |
| Complete sign-off of release 1.5 | SIGNOFF PASS, nothing pending | SIGNOFF PASS cse_1_5: 29 passed, with `--record`, faults 9 of 9; signoff/pending holds only the project's own rows for the proofs of survivors 31 and 90; the release run s22 was stopped without a verdict | da828b9, s21 |

## Status

Release 1.5 is the delivered layout: a new layout of revision 2 of the register map with the chain-end bound and the empty-choice mend of RTL run 4, the yield bound of RTL run 3, the turn list of RTL run 2 and the five mends of RTL run 1, in the outline of RTL freeze (die 489.67 x 101.52 um, 49,711.5 um2, core 485.35 x 97.20 um) and with the signal pins of releases 1.0 to 1.4, shape for shape (route run 9, commit 7571cf6). The layout scripts are those of 1.4, and eco/release_1_5.eco ends the route with the timing repairs only, which changed nothing. signoff/cse_1_5.toml signs it off against the revision 2 RTL and its synthesis, with no frozen table, and plants nine faults again from tests/faults/, requiring its bench run to fail. The hand-off views in handoff/ are those of 1.5, with those of 1.4 in handoff/1.4, 1.3 in handoff/1.3, 1.2 in handoff/1.2, 1.1 in handoff/1.1 and 1.0.1 in handoff/1.0.1.

Its complete run s21 (`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit da828b9 with an empty build folder, 23:15 UTC on 2026-12-25 to 01:44 UTC on 2026-12-26) rebuilt the synthesis, the layout and the hand-off views, passed the own checks and the hand-off test, and gave SIGNOFF PASS with 29 checks passed and the nine faults caught, and wrote the record (runs/signoff_9_release_1_5.rst). The lock check had nothing to compare beside the clean checkout, and `signoff lock` in the working tree gave LOCK PASS. The release run s22 (`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit dcca6fd, which holds that record) rebuilt the layout with the same figures and had passed 25 checks when it was stopped without a verdict at 03:54 UTC, before its gate simulation had ended, so no release run has given a verdict on 1.5.

These points remain open or estimated:

* The turn rule holds for input at 7.68 Msps or slower. The chain's steps after symbol 2 take a fixed number of core cycles, so at the array's highest rate of one sample every 128 core cycles the chain is free up to 978.8 samples after the admitted end sample, and two overlapping cells whose blocks end 676 to 722 samples apart are not served in turn when the chain refuses the later block (cells 599 and 400 690 samples apart lost cell 400 in every burst of a simulation). A longer bound would make a cell 700 samples before an overlapping pair yield at 7.68 Msps.
* The bound of 675 samples holds while no block waits for a free LLR slot, no combine waits behind a send of its slot and the report port takes the cell and measurement reports in time. No test holds a port while a chain ends near the bound. A candidate about 645 to 675 samples before a listed timing can yield although its chain would not have refused that timing, and loses that burst. No test reaches that band.
* Bench part drop_once meets the quarter cycle in which a choice starts as the only waiting candidate expires only with its present chain timing. With the search ending 4 to 12 core cycles later, release 1.4 passed it.
* Mutant survivor 31 (a reset write of the scheduler's slot reference table) was proved equivalent on its unit for 1.2. On the scheduler of 1.3 the proof with its invariant did not end in 1,200 s (run pm12), nor in 5,400 s with Yices or with abc pdr (run pm12b), and on those of 1.4 and 1.5 not in 1,200 s (runs pm13 and pm14), so it is undecided. Survivor 90 is proved only for resets of two cycles or more, which the reset generator gives in functional mode. A reset of one cycle, which only the reset ports in test mode can give, is undecided. signoff/pending lists both under prove-mutants.
* The turn list holds four timings, so a fifth refused timing in one burst is not entered. Of three overlapping timings the model serves the earliest in half the bursts and the others in a quarter each. A candidate that yields to a timing that does not come again loses that burst. No test reaches a refused block that wraps past the burst boundary, a full list or a burst end in the cycle of an admission.
* Hold in mode shift at FF is +5.4 ps, 0.4 ps above the +5 ps target, at a scan input fed from scan_in[15].
* The bench does not run case 2 with a frame phase (the control unit test does), replica reads in a stream at 7.68 Msps with the search running, or short resets during ring reads. The replica read's bound of 256 core cycles rests on the RTL, and the longest wait seen was 248 cycles.
* The project's equivalence job gives no answer on a routed netlist. Sign-off's equivalence with the revision 2 synthesis and its logic check against the revision 2 RTL prove the 1.5 netlist.
* The GDS and SPEF that a rebuild writes differ from the hashes in the MANIFEST in their time stamps only, and the MANIFEST names the checkout's commit "with local changes".
* The SRAMs have typical timing views and power figures only, so paths through them, power and IR drop are estimates.
* The bench runs take more than the 40 s that the sign-off command asks for (twelve runs on revision 2, the most it allows), because the cases' samples are streamed at 7.68 Msps. On the final netlist each start of runs fairness and ring_access took 33 to 52 minutes.
* The block has 101,533 synthesized standard cells against the requirements' estimate of about 50,000. LANES is 64, the lowest value that sustains 7.68 Msps in the specified array organization. A 62-lane array with one estimator pair shared by both groups would sustain it too and is open (Cell Search Engine Specification, section 4.4).

The Cell Search Engine Release Notes list what each release contains and its known limits.

## Building and testing

The test command is `make ci`. It runs the sign-off command on the lock, design.json, every bench run, coverage and mutants of revision 1, the model's and the units' own tests, the flow through detailed placement of the revision 2 netlist with its checks (the frozen pins among them), equivalence of the placed netlist with the revision 2 RTL, the early sign-off of the placed layout, the scan-chain check and the project's own checks against their bad inputs. For revision 2 it runs the model and unit tests of the patched copy, the sign-off command on its lock, design file and bench, and run drop_clear of the revision 2 testbench on the revision 1 RTL, which must keep DROP_COUNT as 1.0 does. The three parts run side by side. `.ci/run` with an empty HOME passed in 23 minutes on a clean checkout of da828b9 (CI_JOBS=6) while sign-off run s21 shared the machine, and in 38 minutes on dcca6fd (CI_JOBS=4) while run s22 did.

Other targets: `make synth-1-1` (the revision 2 netlist of the layout), `make synth` (revision 1), `make rev2` (the patched copy), `make place`, `make route` (to the GDS of release 1.5, ending with its change file, and the picture), `make picture`, `make own-checks`, `make check-floorplan`, `make prove-mutants` (unit proofs of the mutant survivors), `make path-report` (worst paths of each clock group), `make equivalence` (a layout netlist against the revision 2 RTL), `make eco ECO=FILE` (a change file on the routed layout), `make spares` (the spare cells), `make handoff` (the views of release 1.5 for chip integration, listed in the integration notes, with the test of the stand-alone constraints) and `make handoff-commit` (the committed views in handoff/). `make signoff` rebuilds the layout from a clean checkout, builds the hand-off views, runs the complete sign-off of release 1.5 (signoff/cse_1_5.toml) beside the project's own checks and the hand-off test, and passes only on SIGNOFF PASS. `SIGNOFF_FLAGS=--release` gives the release run, which compares its figures with runs/signoff.csv, so the record is written first by a run of its own with `--record`. Everything is rebuilt from the committed files into `build/`. Release 1.4 is built and signed off at commit acf1ed3, release 1.3 at commit e203e8b, release 1.2 at commit 1750b0f, and releases 1.0 to 1.1 at commit 3a5e0dd.

## Tools

The project needs these tools on the machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest. `tools/` holds everything that names those four tools.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog of the block, one module per file |
| tb/ | top-level testbench, the own reset and scan simulations, SRAM and cell models for the project's own simulations |
| model/ | the reference model and the test-case generator |
| tests/ | generated test cases, unit tests, model tests, the planted faults of sign-off and bad inputs of the own checks |
| constraints/ | the SDC of the modes func and shift |
| flow/ | layout stages and the frozen signal pins |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| eco/ | change files of the ECO stage, and the revision 2 patch of the RTL and tests |
| handoff/ | the committed hand-off views of release 1.5 (LEF, Liberty, SDC, crossing report and the MANIFEST of all views), and those of 1.4, 1.3, 1.2, 1.1 and 1.0.1 in handoff/1.4, handoff/1.3, handoff/1.2, handoff/1.1 and handoff/1.0.1 |
| doc/ | specification, interface, unit specifications, integration notes, design review, verification plan, release notes |
| runs/ | the table of runs and their records |
| tools/ | synthesis script, make includes and hooks of the tools |
