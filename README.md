# cse: cell search and beam measurement engine

`cse` is the cell search and beam measurement engine of a 5G NR handset modem, one hardened block between the digital front end and the demodulator. It correlates two-antenna samples at 7.68 Msps against the three primary synchronization sequences at five frequency offsets with 64 correlator lanes, estimates the fractional offset, transforms the block's symbols, detects the secondary sequence among 336, equalizes the broadcast channel and combines its LLRs across blocks and bursts for an external polar decoder, and measures 32 cells by 8 beams. It is built in ASAP7 at a 1.125 GHz core clock with 13 SRAM macros, from RTL to GDS, in one flat level.

![Routed layout](doc/images/cse_routed.png)

The picture shows the delivered layout of release 1.2 (485.35 x 97.20 um core) without its supply mesh and fill: the clock generator and ring node at the west end, the quarter-clock control with its SRAMs on the north edge, the correlator array with the sample-buffer, replica and candidate SRAMs on the south edge, and the half-clock chain with the transform and LLR SRAMs at the east end. It is made by `make route` from commit 585257c (route run 6) and scaled to 1,000 pixels.

## Releases

| Release | Layout | Register map | Sign-off configuration | Hand-off views |
|---|---|---|---|---|
| 1.0 | route run 5, commit 0760956, after eco/release.eco | revision 1 | signoff/cse.toml | none committed |
| 1.0.1 | 1.0 after eco/cse_1_0_1.eco (eco run 2, commit f7a2e3d) | revision 1 | signoff/cse_1_0_1.toml | handoff/1.0.1 |
| 1.1 | 1.0.1 after eco/cse_1_1.eco (eco run 3, commit ca396cf), metal only | revision 2 | signoff/cse_1_1.toml | handoff/1.1 |
| 1.2, delivered | new layout with the pins of 1.0 to 1.1, route run 6, commit 585257c, after eco/release_1_2.eco | revision 2 | signoff/cse_1_2.toml | handoff/ |

Release 1.2 mends five faults at the ports that releases 1.0 to 1.1 share: cells of different primary sequences whose blocks overlap were not served in turn when the chain was idle, a fifth cell sent every filling slot, the raised threshold lasted one window too long, replica reads hung while samples came every 128 core cycles or faster, and a ring write could be performed after a short core reset (runs/rtl_1_five_faults.rst). Releases 1.0 to 1.1 are built and signed off at commit 3a5e0dd (`make signoff` and `make signoff-1-0` there), where their change files, eco/cse_1_1.eco's generator scripts/eco_1_1.py and scripts/change_paths.tcl still run. They stay in this tree but are not part of its build or CI.

Revision 2 of the register map lets the host clear DROP_COUNT with a CONTROL write of bits 1 and 2, and IDENTITY reads 0x0C5E0002 (Cell Search Engine Interface, section 10). rtl/, tb/, tests/ and model/ hold revision 1, and eco/cse_1_1.patch turns a copy of them into revision 2 (`make rev2`, build/rev2), which design_1_1.json names and the layout is made from. Both revisions carry the mends of 1.2.

## Targets and measured results

Each figure names the commit and the run that produced it, as the run table in runs/ lists them. The figures are those of the delivered layout, release 1.2 (route run 6, commit 585257c). Timing figures are on sign-off's parasitics. Insertion delay and skew are the later of the layout tool's timer and the open timer, which sign-off runs. The figures of 1.0 to 1.1 are in the release notes.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup, SS, func | no negative slack | +54.8 ps (worst, clk_core, in the peak unit from u_peak.absolute[146] to magnitude[89]; 1.1: +24.0 ps) | 7cdd741, s15 |
| Hold, FF, func and shift | not below +5 ps | +6.5 ps (func), +3.3 ps (shift, scan_in[0] to u_clkgen.core_enable/SI, below the aim) | 7cdd741, s15 |
| Slack in every mode and corner, sign-off | no negative slack | 36 of 36 items pass | 7cdd741, s15 |
| Crossings among the synchronous clocks, SS and FF | positive | worst setup +119.0 ps (clk_core to clk_half, SS), worst hold +11.9 ps (clk_core to clk_quarter, FF) | 585257c, route 6 own checks |
| Insertion delay at SS, later timer | 350 ps (clk_core), 420 ps (divided) | 339.80 ps (clk_core), 351.73 and 334.45 ps | 585257c, route 6 own checks |
| The two timers on the latest sink of each clock | within 1 ps | 0.10 ps at most | 585257c, route 6 own checks |
| Skew within each domain, SS and FF | at most 80 ps | 62.7 ps (clk_half, SS), 43.3 ps (clk_half, FF) | 585257c, route 6 own checks |
| Utilization after routing | 52% at the start | 54.1% (113,963 cells with 907 spare cells, 13 SRAMs) | 585257c, route 6 own checks |
| Die area | at most 49,712 um2 | 49,711.5 um2 | 7cdd741, s15 |
| Signal pins | as in releases 1.0 to 1.1 | 318 of 318 at their frozen shapes, LEF pins equal to handoff/1.1 | 585257c, route 6 floorplan check |
| SLVT cells | at most 25% | 3.6% | 585257c, route 6 own checks |
| Scan chains | 16, chains 0 to 14 within 5% | 16, within 0.1%, a pattern shifts through every chain of the final netlist | 585257c, route 6 own checks |
| Four-state reset check | no control output unknown after reset | pass on the revision 2 RTL and the 1.2 netlist | 585257c, route 6 own checks |
| Router violations | none | 0 | 585257c, route 6 and s15 |
| Equivalence of the 1.2 netlist | with the revision 2 synthesis, and against the revision 2 RTL | 6 of 6, and 7 of 7 (191 of 71,128 points on random cycles) | 7cdd741, s15 |
| The five mended rules | each fault planted again fails its bench run | 5 of 5 caught (admission_wait, every_eviction, hold_newest, replica_stall, request_in_reset) | 7cdd741, s15 |
| Sustained input rate (bench figure sustained_msps) | at least 7.68 Msps | 8.75 Msps | 7cdd741, s15 |
| Bench runs, revision 2 | all pass | 16 of 16 items, the eleven runs with scheduling and ring_access, 73 s together | 7cdd741, s15 |
| Bench runs, revision 1 | all pass | 10 of 10 runs, with scheduling and ring_access | 7cdd741, CI |
| Unit and model tests, both revisions | all pass | ingress, array, chain, pbch and control (14 scenarios), model tests | 7cdd741, CI |
| Coverage of lines and branches | at least 90% each | 98.6% of lines (3,901 of 3,955) and 96.9% of branches (1,905 of 1,966) | 7cdd741, s15 |
| Mutants caught, all modules and control logic | at least 85% of 30 and 70% of 20 | 28 of 30 (93%) and 16 of 20 (80%), survivors 8, 30, 91, 98, 101 and 102 (90, 97, 100 and 101 of earlier draws), none new | 7cdd741, s15 |
| Survivors proved on their units | all equivalent or caught | 8, 30, 31, 97 and 101 proved (97 and 101 are 98 and 102 in the draw of s15), 100 (101) caught by the array unit test, 90 (91) proved for resets of two cycles or more, its one-cycle test-mode reset undecided (open) | 585257c, make prove-mutants run pm11 |
| IR drop, static, per rail | at most 2.5% | 1.50% (VDD) and 1.45% (VSS), estimate | 7cdd741, s15 |
| DRC, LVS, gate simulation | pass | pass (DRC 3 of 3 with 0 violations in the judged rules, LVS 7 of 7, gate simulation 22 of 22) | 7cdd741, s15 |
| Committed hand-off views equal the built ones | equal | 6 of 6 | 7cdd741, s15 |
| Peak latency from the last sample's write | at most 24 core cycles | 23 cycles (largest in the array unit test) | d1b8fb0, array unit test |
| Cells | about 50,000 estimated | 100,988 synthesized standard cells of revision 2, 113,963 placed and routed (with taps, spares, clock tree and repair buffers, without fill) | 7cdd741, s15 |
| Power, run test=workload, TT | reported | 88.27 mW, estimate | 7cdd741, s15 |
| Stand-alone constraints against the working ones | within 2 ps | 66 of 66 figures within 0.01 ps | 7cdd741, make handoff |
| Complete sign-off of release 1.2 | SIGNOFF PASS, nothing pending | SIGNOFF PASS cse_1_2: 30 passed, with `--record`, faults 5 of 5 | 7cdd741, s15 |

## Status

Release 1.2 is the delivered layout: a new layout of revision 2 of the register map with the five mends of RTL run 1, in the outline of RTL freeze (die 489.67 x 101.52 um, 49,711.5 um2, core 485.35 x 97.20 um) and with the signal pins of releases 1.0 to 1.1, shape for shape (route run 6, commit 585257c). The clock-tree stage inserts the select drivers of the root multiplexers, builds every tree with a BUFx12f root and splits wide clock gates, and eco/release_1_2.eco resizes one clock gate copy before the timing repairs. signoff/cse_1_2.toml signs it off against the revision 2 RTL and its synthesis, with no frozen table, and plants each of the five faults again from tests/faults/, requiring its bench run to fail. Its complete run s15 (`signoff run signoff/cse_1_2.toml -j 12 --record` on the build of route run 6, commit 7cdd741, 00:53 to 02:18 UTC on 2026-12-23) gave SIGNOFF PASS with 30 checks passed, the five faults caught, and wrote the record. The hand-off views in handoff/ are those of 1.2, with those of 1.1 in handoff/1.1 and of 1.0.1 in handoff/1.0.1.

`make signoff` rebuilds the layout of 1.2 from a clean checkout, builds its hand-off views and signs it off with the own checks. It has not been run in one step for 1.2: its steps (`make route`, `make own-checks` on the release stage, `make handoff` and the command) ran one by one on the build of route run 6. A release run with `SIGNOFF_FLAGS=--release` on a clean checkout that holds the record of run s15 has not been made.

These points remain open or estimated:

* No release run of 1.2 (`make signoff SIGNOFF_FLAGS=--release` from a clean checkout with an empty build folder) has been made. Run s15 is the complete run with `--record` on the build of route run 6.
* Admission waits for a neighbour of another primary sequence only when the two blocks end within PEAK_HOLD + 4 and within 219 - PEAK_HOLD samples of each other (12 samples at PEAK_HOLD 8). Overlapping blocks farther apart are served in turn only when another block keeps the chain busy until both have arrived (Cell Search Engine Interface, section 7.3).
* The bench does not run case 1 with the positions swapped, case 2 with a frame phase (the control unit test does), replica reads in a stream at 7.68 Msps with the search running, or short resets during ring reads. The replica read's bound of 256 core cycles rests on the RTL, and the longest wait seen was 248 cycles.
* Hold at FF in shift mode is +3.3 ps in sign-off (scan_in[0] to u_clkgen.core_enable/SI), below the +5 ps aim, though no hold is negative. The final stage's own timing on the layout tool's extraction gave +6.0 ps there.
* With the frozen pins the tree came out 17.5 ps later than with the flow's own pins, and clk_half's skew at SS is 62.7 ps of its 80 ps.
* The project's equivalence job gives no answer on a routed netlist. Sign-off's equivalence with the revision 2 synthesis and its logic check against the revision 2 RTL prove the 1.2 netlist.
* Mutant survivor 90 is proved equivalent on its unit only for resets of two cycles or more, which the reset generator gives in functional mode. A reset of one cycle, which only the reset ports in test mode can give, is undecided, and signoff/pending lists it under prove-mutants.
* The GDS and SPEF that a rebuild writes differ from the hashes in the MANIFEST in their time stamps only.
* The SRAMs have typical timing views and power figures only, so paths through them, power and IR drop are estimates.
* The bench runs take 73 s together on revision 2 (eleven runs), over the 40 s that the sign-off command asks for, because the cases' samples are streamed at 7.68 Msps.
* The block has 100,988 synthesized standard cells against the requirements' estimate of about 50,000. LANES is 64, the lowest value that sustains 7.68 Msps in the specified array organization. A 62-lane array with one estimator pair shared by both groups would sustain it too and is open (Cell Search Engine Specification, section 4.4).

The Cell Search Engine Release Notes list what each release contains and its known limits.

## Building and testing

The test command is `make ci`. It runs the sign-off command on the lock, design.json, every bench run, coverage and mutants of revision 1, the model's and the units' own tests, the flow through detailed placement of the revision 2 netlist with its checks (the frozen pins among them), equivalence of the placed netlist with the revision 2 RTL, the early sign-off of the placed layout, the scan-chain check and the project's own checks against their bad inputs. For revision 2 it runs the model and unit tests of the patched copy, the sign-off command on its lock, design file and bench, and run drop_clear of the revision 2 testbench on the revision 1 RTL, which must keep DROP_COUNT as 1.0 does. The three parts run side by side. `.ci/run` with an empty HOME and CI_JOBS=6 passed in 18 minutes on a clean checkout of 7cdd741 while sign-off run s15 shared the machine.

Other targets: `make synth-1-1` (the revision 2 netlist of the layout), `make synth` (revision 1), `make rev2` (the patched copy), `make place`, `make route` (to the GDS of release 1.2, ending with its change file, and the picture), `make picture`, `make own-checks`, `make check-floorplan`, `make prove-mutants` (unit proofs of the mutant survivors), `make path-report` (worst paths of each clock group), `make equivalence` (a layout netlist against the revision 2 RTL), `make eco ECO=FILE` (a change file on the routed layout), `make spares` (the spare cells), `make handoff` (the views of release 1.2 for chip integration, listed in the integration notes, with the test of the stand-alone constraints) and `make handoff-commit` (the committed views in handoff/). `make signoff` rebuilds the layout from a clean checkout, builds the hand-off views, runs the complete sign-off of release 1.2 (signoff/cse_1_2.toml) beside the project's own checks and the hand-off test, and passes only on SIGNOFF PASS. `SIGNOFF_FLAGS=--release` gives the release run, which compares its figures with runs/signoff.csv, so the record is written first by a run of its own with `--record`. Everything is rebuilt from the committed files into `build/`. Releases 1.0 to 1.1 are built and signed off at commit 3a5e0dd.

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
| handoff/ | the committed hand-off views of release 1.2 (LEF, Liberty, SDC, crossing report and the MANIFEST of all views), and those of 1.1 and 1.0.1 in handoff/1.1 and handoff/1.0.1 |
| doc/ | specification, interface, unit specifications, integration notes, design review, verification plan, release notes |
| runs/ | the table of runs and their records |
| tools/ | synthesis script, make includes and hooks of the tools |
