# cse: cell search and beam measurement engine

`cse` is the cell search and beam measurement engine of a 5G NR handset modem, one hardened block between the digital front end and the demodulator. It correlates two-antenna samples at 7.68 Msps against the three primary synchronization sequences at five frequency offsets with 64 correlator lanes, estimates the fractional offset, transforms the block's symbols, detects the secondary sequence among 336, equalizes the broadcast channel and combines its LLRs across blocks and bursts for an external polar decoder, and measures 32 cells by 8 beams. It is built in ASAP7 at a 1.125 GHz core clock with 13 SRAM macros, from RTL to GDS, in one flat level.

![Routed layout](doc/images/cse_routed.png)

The picture shows the delivered layout of release 1.3 (485.35 x 97.20 um core) without its supply mesh and fill: the clock generator and ring node at the west end, the quarter-clock control with its SRAMs on the north edge, the correlator array with the sample-buffer, replica and candidate SRAMs on the south edge, and the half-clock chain with the transform and LLR SRAMs at the east end. It is made by `make route` from commit ce71997 (route run 7) and scaled to 1,000 pixels.

## Releases

| Release | Layout | Register map | Sign-off configuration | Hand-off views |
|---|---|---|---|---|
| 1.0 | route run 5, commit 0760956, after eco/release.eco | revision 1 | signoff/cse.toml | none committed |
| 1.0.1 | 1.0 after eco/cse_1_0_1.eco (eco run 2, commit f7a2e3d) | revision 1 | signoff/cse_1_0_1.toml | handoff/1.0.1 |
| 1.1 | 1.0.1 after eco/cse_1_1.eco (eco run 3, commit ca396cf), metal only | revision 2 | signoff/cse_1_1.toml | handoff/1.1 |
| 1.2 | new layout with the pins of 1.0 to 1.1, route run 6, commit 585257c, after eco/release_1_2.eco | revision 2 | signoff/cse_1_2.toml | handoff/1.2 |
| 1.3, delivered | new layout with the pins of 1.0 to 1.2, route run 7, commit ce71997, after eco/release_1_3.eco | revision 2 | signoff/cse_1_3.toml | handoff/ |

Release 1.3 serves two cells of different primary sequences whose blocks overlap in every burst in turn at any distance at which the chain can take only one of them, by a turn list in the scheduler (runs/rtl_2_turn_list.rst). Release 1.2 did so only when the blocks ended within PEAK_HOLD + 4 samples of each other. Release 1.2 is built and signed off at commit 1750b0f, where eco/release_1_2.eco and signoff/cse_1_2.toml run. Both stay in this tree but are not part of its build or CI.

Release 1.2 mends five faults at the ports that releases 1.0 to 1.1 share: cells of different primary sequences whose blocks overlap were not served in turn when the chain was idle, a fifth cell sent every filling slot, the raised threshold lasted one window too long, replica reads hung while samples came every 128 core cycles or faster, and a ring write could be performed after a short core reset (runs/rtl_1_five_faults.rst). Releases 1.0 to 1.1 are built and signed off at commit 3a5e0dd (`make signoff` and `make signoff-1-0` there), where their change files, eco/cse_1_1.eco's generator scripts/eco_1_1.py and scripts/change_paths.tcl still run. They stay in this tree but are not part of its build or CI.

Revision 2 of the register map lets the host clear DROP_COUNT with a CONTROL write of bits 1 and 2, and IDENTITY reads 0x0C5E0002 (Cell Search Engine Interface, section 10). rtl/, tb/, tests/ and model/ hold revision 1, and eco/cse_1_1.patch turns a copy of them into revision 2 (`make rev2`, build/rev2), which design_1_1.json names and the layout is made from. Both revisions carry the mends of 1.2 and 1.3.

## Targets and measured results

Each figure names the commit and the run that produced it, as the run table in runs/ lists them. The figures are those of the delivered layout, release 1.3 (route run 7, commit ce71997). Timing figures are on sign-off's parasitics. Insertion delay and skew are the later of the layout tool's timer and the open timer, which sign-off runs. The figures of 1.0 to 1.2 are in the release notes.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup, SS, func | no negative slack | +53.2 ps (worst, clk_core, in the peak unit from u_peak.absolute[72] to magnitude[45]; 1.2: +54.8 ps) | 06b9459, s17 |
| Hold, FF, func and shift | not below +5 ps | +5.9 ps in both modes (u_sample_buffer.g_bank[3].u_bank.u_macro/wd_in[0]); shift from scan_in[0] +21.1 ps (1.2: +3.3 ps) | 06b9459, s17 and s18; scan_in figure ce71997, make handoff |
| Slack in every mode and corner, sign-off | no negative slack | 36 of 36 items pass | 06b9459, s17 |
| Crossings among the synchronous clocks, SS and FF | positive | worst setup +127.8 ps (clk_core to clk_half, SS), worst hold +17.1 ps (clk_core to clk_quarter, FF) | ce71997, route 7 own checks |
| Insertion delay at SS, later timer | 350 ps (clk_core), 420 ps (divided) | 326.43 ps (clk_core), 356.69 and 324.27 ps | ce71997, route 7 own checks |
| The two timers on the latest sink of each clock | within 1 ps | 0.13 ps at most | ce71997, route 7 own checks |
| Skew within each domain, SS and FF | at most 80 ps | 41.4 ps (clk_core, SS), 28.4 ps (clk_half, FF) | ce71997, route 7 own checks |
| Utilization after routing | 52% at the start | 54.9% (115,413 cells with 876 spare cells, 13 SRAMs) | ce71997, route 7 own checks |
| Die area | at most 49,712 um2 | 49,711.5 um2 | 06b9459, s17 |
| Signal pins | as in releases 1.0 to 1.2 | 318 of 318 at their frozen shapes, LEF pins equal to handoff/1.2 and handoff/1.1 | ce71997, route 7 floorplan check |
| SLVT cells | at most 25% | 4.2% | ce71997, route 7 own checks |
| Scan chains | 16, chains 0 to 14 within 5% | 16, within 0.1%, a pattern shifts through every chain of the final netlist | ce71997, route 7 own checks |
| Four-state reset check | no control output unknown after reset | pass on the revision 2 RTL and the 1.3 netlist | ce71997, route 7 own checks |
| Router violations | none | 0 | ce71997, route 7 and s17 |
| Equivalence of the 1.3 netlist | with the revision 2 synthesis, and against the revision 2 RTL | 6 of 6, and 7 of 7 (191 of 72,055 compare points on random cycles) | 06b9459, s17 |
| Overlapping cells served in turn at any distance | each fault planted again fails its bench run | 6 of 6 caught (turn_yield, admission_wait, every_eviction, hold_newest, replica_stall, request_in_reset) | 06b9459, s17 |
| Sustained input rate (bench figure sustained_msps) | at least 7.68 Msps | 8.75 Msps | 06b9459, s17 |
| Bench runs, revision 2 | all pass | 17 of 17 items, the twelve runs with scheduling, admission_order and ring_access, 136 s together on the shared machine | 06b9459, s17 |
| Bench runs, revision 1 | all pass | 11 of 11 runs | 06b9459, CI |
| Unit and model tests, both revisions | all pass | ingress, array, chain, pbch and control (17 scenarios), model tests | 06b9459, CI |
| Coverage of lines and branches | at least 90% each | 98.7% of lines (3,971 of 4,025) and 96.9% of branches (1,930 of 1,992) | 06b9459, s17 |
| Mutants caught, all modules and control logic | at least 85% of 30 and 70% of 20 | 27 of 30 (90%) and 16 of 20 (80%), survivors 8, 30, 31, 91, 98, 101 and 102 | 06b9459, s17 |
| Survivors proved on their units | all equivalent or caught | 8, 30, 97 and 101 proved (97 and 101 are 98 and 102 of the draw), 100 (101) caught by the array unit test, 90 (91) proved for resets of two cycles or more, its one-cycle test-mode reset undecided, 31 undecided (its proof did not end in 1,200 s in pm12, nor in 5,400 s with either of two engines in pm12b; open) | e48c94f, make prove-mutants run pm12; 06b9459, run pm12b |
| IR drop, static, per rail | at most 2.5% | 1.44% (VDD) and 1.36% (VSS), estimate | 06b9459, s17 |
| DRC, LVS, gate simulation | pass | pass (DRC 3 of 3 with 0 violations in the judged rules, LVS 7 of 7, gate simulation 24 of 24) | 06b9459, s17 |
| Committed hand-off views equal the built ones | equal | 6 of 6 | 06b9459, s17 |
| Peak latency from the last sample's write | at most 24 core cycles | 23 cycles (largest in the array unit test) | d1b8fb0, array unit test |
| Cells | about 50,000 estimated | 101,828 synthesized standard cells of revision 2, 115,413 placed and routed (with taps, spares, clock tree and repair buffers, without fill) | ce71997, route 7 |
| Power, run test=workload, TT | reported | 88.72 mW, estimate | 06b9459, s17 |
| Stand-alone constraints against the working ones | within 2 ps | 66 of 66 figures within 0.01 ps | ce71997, make handoff |
| Complete sign-off of release 1.3 | SIGNOFF PASS, nothing pending | SIGNOFF PASS cse_1_3: 29 passed, with `--record`, faults 6 of 6; release run: SIGNOFF PASS cse_1_3, 30 passed, record 16 of 16; signoff/pending holds only the project's own rows for the proofs of survivors 31 and 90 | 06b9459, s17; 2bf818f, s18 |

## Status

Release 1.3 is the delivered layout: a new layout of revision 2 of the register map with the turn list of RTL run 2 and the five mends of RTL run 1, in the outline of RTL freeze (die 489.67 x 101.52 um, 49,711.5 um2, core 485.35 x 97.20 um) and with the signal pins of releases 1.0 to 1.2, shape for shape (route run 7, commit ce71997). The layout scripts are those of 1.2, and eco/release_1_3.eco ends the route with the timing repairs only, which changed nothing. signoff/cse_1_3.toml signs it off against the revision 2 RTL and its synthesis, with no frozen table, and plants six faults again from tests/faults/, requiring its bench run to fail. The hand-off views in handoff/ are those of 1.3, with those of 1.2 in handoff/1.2, 1.1 in handoff/1.1 and 1.0.1 in handoff/1.0.1.

Its complete run s17 (`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit 06b9459 with an empty build folder, 06:21 to 08:10 UTC on 2026-12-23) rebuilt the synthesis, the layout and the hand-off views, passed the own checks and the hand-off test, and gave SIGNOFF PASS with 29 checks passed and the six faults caught, and wrote the record (runs/signoff_7_release_1_3.rst). The lock check had nothing to compare beside the clean checkout and `signoff lock` in the working tree gave LOCK PASS. The earlier run s16 on a1cc416 had failed its gate simulation only, where run scheduling then held the two new parts. The release run s18 (`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 2bf818f, which holds that record, with an empty build folder, 08:15 to 09:55 UTC on 2026-12-23) rebuilt everything again and gave SIGNOFF PASS with 30 checks passed, its record check among them (16 of 16 figures within their bounds of runs/signoff.csv).

These points remain open or estimated:

* Mutant survivor 31 (a reset write of the scheduler's slot reference table) was proved equivalent on its unit for 1.2. On the larger scheduler of 1.3 the proof with its invariant did not end in 1,200 s (run pm12), nor in 5,400 s with Yices or with abc pdr (run pm12b), and is undecided. Survivor 90 is proved only for resets of two cycles or more, which the reset generator gives in functional mode. A reset of one cycle, which only the reset ports in test mode can give, is undecided. signoff/pending lists both under prove-mutants.
* The turn list holds four timings, so a fifth refused timing in one burst is not entered. Of three overlapping timings the model serves the earliest in half the bursts and the others in a quarter each. A candidate that yields to a timing that does not come again loses that burst. No test reaches a refused block that wraps past the burst boundary, the reach limit, a full list or a burst end in the cycle of an admission.
* The bench does not run case 2 with a frame phase (the control unit test does), replica reads in a stream at 7.68 Msps with the search running, or short resets during ring reads. The replica read's bound of 256 core cycles rests on the RTL, and the longest wait seen was 248 cycles.
* The project's equivalence job gives no answer on a routed netlist. Sign-off's equivalence with the revision 2 synthesis and its logic check against the revision 2 RTL prove the 1.3 netlist.
* The GDS and SPEF that a rebuild writes differ from the hashes in the MANIFEST in their time stamps only, and the MANIFEST names the checkout's commit "with local changes".
* The SRAMs have typical timing views and power figures only, so paths through them, power and IR drop are estimates.
* The bench runs take more than the 40 s that the sign-off command asks for (twelve runs on revision 2, the most it allows), because the cases' samples are streamed at 7.68 Msps.
* The block has 101,828 synthesized standard cells against the requirements' estimate of about 50,000. LANES is 64, the lowest value that sustains 7.68 Msps in the specified array organization. A 62-lane array with one estimator pair shared by both groups would sustain it too and is open (Cell Search Engine Specification, section 4.4).

The Cell Search Engine Release Notes list what each release contains and its known limits.

## Building and testing

The test command is `make ci`. It runs the sign-off command on the lock, design.json, every bench run, coverage and mutants of revision 1, the model's and the units' own tests, the flow through detailed placement of the revision 2 netlist with its checks (the frozen pins among them), equivalence of the placed netlist with the revision 2 RTL, the early sign-off of the placed layout, the scan-chain check and the project's own checks against their bad inputs. For revision 2 it runs the model and unit tests of the patched copy, the sign-off command on its lock, design file and bench, and run drop_clear of the revision 2 testbench on the revision 1 RTL, which must keep DROP_COUNT as 1.0 does. The three parts run side by side. `.ci/run` with an empty HOME and CI_JOBS=6 passed in 12 minutes on a clean checkout of 2bf818f while sign-off run s18 shared the machine.

Other targets: `make synth-1-1` (the revision 2 netlist of the layout), `make synth` (revision 1), `make rev2` (the patched copy), `make place`, `make route` (to the GDS of release 1.3, ending with its change file, and the picture), `make picture`, `make own-checks`, `make check-floorplan`, `make prove-mutants` (unit proofs of the mutant survivors), `make path-report` (worst paths of each clock group), `make equivalence` (a layout netlist against the revision 2 RTL), `make eco ECO=FILE` (a change file on the routed layout), `make spares` (the spare cells), `make handoff` (the views of release 1.3 for chip integration, listed in the integration notes, with the test of the stand-alone constraints) and `make handoff-commit` (the committed views in handoff/). `make signoff` rebuilds the layout from a clean checkout, builds the hand-off views, runs the complete sign-off of release 1.3 (signoff/cse_1_3.toml) beside the project's own checks and the hand-off test, and passes only on SIGNOFF PASS. `SIGNOFF_FLAGS=--release` gives the release run, which compares its figures with runs/signoff.csv, so the record is written first by a run of its own with `--record`. Everything is rebuilt from the committed files into `build/`. Release 1.2 is built and signed off at commit 1750b0f, and releases 1.0 to 1.1 at commit 3a5e0dd.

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
| handoff/ | the committed hand-off views of release 1.3 (LEF, Liberty, SDC, crossing report and the MANIFEST of all views), and those of 1.2, 1.1 and 1.0.1 in handoff/1.2, handoff/1.1 and handoff/1.0.1 |
| doc/ | specification, interface, unit specifications, integration notes, design review, verification plan, release notes |
| runs/ | the table of runs and their records |
| tools/ | synthesis script, make includes and hooks of the tools |
