# cse: cell search and beam measurement engine

`cse` is the cell search and beam measurement engine of a 5G NR handset modem, one hardened block between the digital front end and the demodulator. It correlates two-antenna samples at 7.68 Msps against the three primary synchronization sequences at five frequency offsets with 64 correlator lanes, estimates the fractional offset, transforms the block's symbols, detects the secondary sequence among 336, equalizes the broadcast channel and combines its LLRs across blocks and bursts for an external polar decoder, and measures 32 cells by 8 beams. It is built in ASAP7 at a 1.125 GHz core clock with 13 SRAM macros, from RTL to GDS, in one flat level.

![Routed layout](doc/images/cse_routed.png)

The picture shows the delivered layout of release 1.1 (485.35 x 97.20 um core) without its supply mesh and fill: the clock generator and ring node at the west end, the quarter-clock control with its SRAMs on the north edge, the correlator array with the sample-buffer, replica and candidate SRAMs on the south edge, and the half-clock chain with the transform and LLR SRAMs at the east end. It is made by `make route` from commit ca396cf (eco run 3) and scaled to 1,000 pixels. Release 1.1 differs from 1.0.1 in metal only, so the picture looks as that of 1.0.1.

## Releases

| Release | Layout | Register map | Sign-off configuration | Hand-off views |
|---|---|---|---|---|
| 1.0 | route run 5, commit 0760956, after eco/release.eco | revision 1 | signoff/cse.toml | none committed |
| 1.0.1 | 1.0 after eco/cse_1_0_1.eco (eco run 2, commit f7a2e3d) | revision 1 | signoff/cse_1_0_1.toml | handoff/1.0.1 |
| 1.1, delivered | 1.0.1 after eco/cse_1_1.eco (eco run 3, commit ca396cf), metal only | revision 2 | signoff/cse_1_1.toml | handoff/ |

Revision 2 of the register map lets the host clear DROP_COUNT with a CONTROL write of bits 1 and 2, and IDENTITY reads 0x0C5E0002 (Cell Search Engine Interface, section 10). rtl/, tb/, tests/ and model/ stay at revision 1, with which 1.0 and 1.0.1 were signed off, and eco/cse_1_1.patch turns a copy of them into revision 2 (`make rev2`, build/rev2), which design_1_1.json names.

## Targets and measured results

Each figure names the commit and the run that produced it, as the run table in runs/ lists them. The figures are those of the delivered layout, release 1.1: release 1.0.1 after the change file eco/cse_1_1.eco, which rewires 23 spare cells and adds, removes, resizes or moves no cell (eco run 3, commit ca396cf). Timing figures are on sign-off's parasitics. Insertion delay and skew are the later of the layout tool's timer and the open timer, which sign-off runs. The figures of 1.0 and 1.0.1 are in the release notes.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup, SS, func | no negative slack | +24.0 ps (worst, clk_core, the drop decision to drop_count[11] through a spare AO22; 1.0.1: +92.1 ps) | c70badf, s11 |
| Hold, FF, func and shift | not below +5 ps | +6.7 ps (func and shift) | c70badf, s11 |
| Slack in every mode and corner, sign-off | no negative slack | 36 of 36 items pass | c70badf, s11 |
| Paths through the rewired spares, both modes and corners | no negative slack | setup +23.7 ps (func, SS), hold +50.6 ps (func, FF), shift +9,020.6 and +50.5 ps | ca396cf, eco 3, make change-paths |
| Crossings among the synchronous clocks, SS and FF | positive | worst setup +137.6 ps, worst hold +10.9 ps (clk_core to clk_quarter, FF); count_clear's path from clk_quarter to clk_core +196.1 ps | ca396cf, eco 3 own checks |
| Insertion delay at SS, later timer | 350 ps (clk_core), 420 ps (divided) | 348.56 ps (clk_core), 381.41 and 339.67 ps, unchanged from 1.0.1 | ca396cf, eco 3 own checks |
| The two timers on the latest sink of each clock | within 1 ps | 0.23 ps at most (clk_core, SS) | ca396cf, eco 3 own checks |
| Skew within each domain, SS and FF | at most 80 ps | 55.9 ps (clk_half, SS), 40.9 ps (clk_core, FF) | ca396cf, eco 3 own checks |
| Utilization after routing | 52% at the start | 53.8% (111,909 cells with 870 spare cells, 23 of them now in use, 13 SRAMs) | ca396cf, eco 3 own checks |
| Die area | at most 49,712 um2 | 49,711.5 um2 | c70badf, s11 |
| SLVT cells | at most 25% | 3.7% | ca396cf, eco 3 own checks |
| Scan chains | 16, chains 0 to 14 within 5% | 16, within 0.1%, a pattern shifts through every chain of the final netlist | ca396cf, eco 3 own checks |
| Four-state reset check | no control output unknown after reset | pass on the revision 2 RTL and the 1.1 netlist | ca396cf, eco 3 own checks |
| Router violations | none | 0 | ca396cf, eco 3 and s11 |
| Change of release 1.1 against 1.0.1 | metal only: base layers, placement, clock tree, ports, pins, pin order and outline frozen, no cell added, removed, resized or moved | frozen 7 of 7, goals 7 of 7: 0 added, removed, resized or moved, 67 nets rerouted (65 of the change file and two neighbours that the router moved) | c70badf, s11 |
| Equivalence of the 1.1 netlist | with the revision 2 synthesis, and against the revision 2 RTL | 6 of 6, and 7 of 7 (241 of 71,041 points on random cycles) | c70badf, s11 |
| Sustained input rate (bench figure sustained_msps) | at least 7.68 Msps | 8.75 Msps | c70badf, s11 |
| Bench runs, revision 2 | all pass | 14 of 14 items, the nine runs with drop_clear, 65 s together | c70badf, s11 |
| Run drop_clear on revision 1 | the behaviour of 1.0 | pass: the write of bits 1 and 2 keeps DROP_COUNT, IDENTITY 0x0C5E0001 | 0f706a9, CI |
| Unit and model tests, revision 2 | all pass | ingress 2,471,737 checks, array, chain, pbch and control, model 68 passed | 0f706a9, CI |
| Coverage of lines and branches | at least 90% each | 98.3% of lines (3,865 of 3,931) and 96.3% of branches (1,884 of 1,956) | c70badf, s11 |
| Mutants caught, all modules and control logic | at least 85% of 30 and 70% of 20 | 27 of 30 (90%) and 16 of 20 (80%), survivors 8, 30, 31, 90, 97, 100 and 101, none new | c70badf, s11 |
| Survivors proved on their units | all equivalent or caught | 8, 30, 31, 97 and 101 proved, 100 caught by the array unit test, 90 proved for resets of two cycles or more, its one-cycle test-mode reset undecided (open) | 89aceeb, make prove-mutants run pm10 |
| IR drop, static, per rail | at most 2.5% | 1.49% (VDD) and 1.45% (VSS), estimate | c70badf, s11 |
| DRC, LVS, gate simulation | pass | pass (DRC 3 of 3 with 0 violations in the judged rules, LVS 7 of 7, gate simulation 18 of 18) | c70badf, s11 |
| Committed hand-off views equal the built ones | equal | 6 of 6 | c70badf, s11 |
| Peak latency from the last sample's write | at most 24 core cycles | 23 cycles (largest in the array unit test) | 31045bf, array unit test |
| Cells | about 50,000 estimated | 100,776 synthesized standard cells of revision 2 (99,190 of revision 1), 111,909 placed and routed (with taps, spares, clock tree and repair buffers, without fill) | c70badf, s11 |
| Power, run test=workload, TT | reported | 88.92 mW, estimate | c70badf, s11 |
| Stand-alone constraints against the working ones | within 2 ps | 66 of 66 figures within 0.01 ps | c70badf, make handoff |
| Complete sign-off of release 1.1 | SIGNOFF PASS, nothing pending | SIGNOFF PASS cse_1_1: 30 passed, with `--record` | c70badf, s11 |
| Release run of 1.1 in one step from an empty build folder | SIGNOFF PASS with the release bars, nothing pending | make signoff SIGNOFF_FLAGS=--release on a clean checkout of 5cf617b, which holds the record, 2 hours: route of all three layouts, change file, hand-off, command and own checks PASS; SIGNOFF PASS cse_1_1: 31 passed (record 16 of 16, frozen 7 of 7, goals 7 of 7, rebuilt 6 of 6) | 5cf617b, s12 |
| Releases 1.0 and 1.0.1 with these scripts (make signoff-1-0) | SIGNOFF PASS with the release bars | `make signoff-1-0 SIGNOFF_FLAGS=--release` on a clean checkout of 8902f0b with an empty build folder, 2 hours 52 minutes: the three layouts rebuilt byte for byte, the 1.0.1 hand-off views built and equal to handoff/1.0.1 (rebuilt 6 of 6), own checks PASS, SIGNOFF PASS cse (29 passed) and cse_1_0_1 (31 passed), 16 of 16 recorded figures compared in each | 8902f0b, s13 |

## Status

Release 1.1 is the delivered layout: release 1.0.1 after the change file eco/cse_1_1.eco (eco run 3, commit ca396cf), which builds revision 2 of the register map from 23 spare cells in metal only. scripts/eco_1_1.py wrote the file from the 1.0.1 netlist and DEF, finding each net by a query and each spare in the nearest group, and `make signoff` writes it again and compares. The 1.1 configuration, signoff/cse_1_1.toml, judges the change against the revision 2 RTL and its synthesis by the same script, keeps the base layers, placement, clock tree, ports, pins, pin order and outline of 1.0.1 frozen, and allows no added, removed, resized or moved cell. Its complete run s11 gave SIGNOFF PASS with 30 checks passed and wrote the record. The hand-off views in handoff/ are those of 1.1, and those of 1.0.1 stand in handoff/1.0.1. The die is 489.67 x 101.52 um (49,711.5 um2) and the core 485.35 x 97.20 um (47,176 um2).

make signoff passes in one step for release 1.1. Run s12 (`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 5cf617b, which holds the record, with an empty build folder, 20:05 to 22:05 UTC on 2026-12-21) rebuilt the three layouts (the 1.1 netlist and DEF equal those of eco run 3), wrote the change file again equal to the committed one, built and tested the hand-off views (equal to the committed ones but for the time stamps of the GDS and SPEF), passed the own checks, and gave SIGNOFF PASS with the release bars, every recorded figure compared (16 of 16). handoff/MANIFEST is that of run s12. Releases 1.0 and 1.0.1 still sign off on revision 1 with these scripts: run s13 (`make signoff-1-0 SIGNOFF_FLAGS=--release` on a clean checkout of 8902f0b with an empty build folder, 22:52 UTC on 2026-12-21 to 01:44 UTC on 2026-12-22) rebuilt the layouts, built the 1.0.1 hand-off views equal to handoff/1.0.1, passed the own checks, and gave SIGNOFF PASS for signoff/cse.toml and signoff/cse_1_0_1.toml, each with its recorded figures compared. The two targets run apart because one step would take about four and a half hours.

These points remain open or estimated:

* The worst setup slack of the block fell from +92.1 to +24.0 ps, on the path of the drop decision through a spare AO22 19.6 um from drop_count[11]. The spares were chosen by distance, not by slack.
* The three spare groups nearest the ingress and the register block have no AO22 or AOI21 left, so a later change there takes spares 36 to 45 um away.
* The change file's connections touch 65 nets, and the router moved two neighbouring nets as well, so the goal on rerouted nets is 67 and not 65.
* The project's equivalence job gives no answer on a routed netlist (1.1 as 1.0.1). Sign-off's equivalence with the revision 2 synthesis and its logic check against the revision 2 RTL prove the 1.1 netlist.
* Mutant survivor 90 is proved equivalent on its unit only for resets of two cycles or more, which the reset generator gives in functional mode. A reset of one cycle, which only the reset ports in test mode can give, is undecided, and signoff/pending lists it under prove-mutants. Survivors 8, 30, 31, 97 and 101 are proved equivalent and 100 is caught by the array unit test (Cell Search Engine Verification, section 4.3).
* The GDS and SPEF that a rebuild writes differ from the hashes in the MANIFEST in their time stamps only (the SPEF's date line and the GDS's structure dates).
* clk_core meets its insertion delay limit by 1.4 ps in the later timer, not by the 20 ps that was sought.
* The SRAMs have typical timing views and power figures only, so paths through them, power and IR drop are estimates.
* The bench runs take 65 s together on revision 2 (nine runs), over the 40 s that the sign-off command asks for, because the cases' samples are streamed at 7.68 Msps.
* The block has 99,190 synthesized standard cells against the requirements' estimate of about 50,000. LANES is 64, the lowest value that sustains 7.68 Msps in the specified array organization. A 62-lane array with one estimator pair shared by both groups would sustain it too and is open (Cell Search Engine Specification, section 4.4).

The Cell Search Engine Release Notes list what each release contains and its known limits.

## Building and testing

The test command is `make ci`. It runs the sign-off command on the lock, design.json, every bench run, coverage and mutants, the model's and the units' own tests, the flow through detailed placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, the scan-chain check and the project's own checks against their bad inputs. For revision 2 it runs the model and unit tests of the patched copy, the sign-off command on its lock, design file and bench, and run drop_clear of the revision 2 testbench on the revision 1 RTL, which must keep DROP_COUNT as 1.0 does. The three parts run side by side. `.ci/run` with an empty HOME passed in 16 minutes on a clean checkout of 6a71a2e with the machine to itself, and in 19 minutes on 2dee0fc while the layout steps of release run s12 shared it.

Other targets: `make synth`, `make synth-1-1` (revision 2), `make rev2` (the patched copy), `make place`, `make route` (to the GDS of releases 1.0, 1.0.1 and 1.1, each ending with its change file), `make picture`, `make own-checks`, `make prove-mutants` (unit proofs of the mutant survivors), `make path-report` (worst paths of each clock group), `make change-paths` (worst paths through the rewired spares), `make equivalence` and `make equivalence-1-1`, `make eco ECO=FILE` (a change file on the routed layout), `make eco-file-check` (eco/cse_1_1.eco against a fresh one from the 1.0.1 layout), `make spares` (the spare cells), `make handoff` (the views of release 1.1 for chip integration, listed in the integration notes, with the test of the stand-alone constraints), `make handoff-commit` (the committed views in handoff/), `make handoff-1-0-1` and `make handoff-commit-1-0-1` (those of release 1.0.1 in handoff/1.0.1). `make signoff` rebuilds all three layouts from a clean checkout, writes the 1.1 change file again and compares it, builds the 1.1 hand-off views, runs the complete sign-off of release 1.1 (signoff/cse_1_1.toml) beside the project's own checks and the hand-off test, and passes only on SIGNOFF PASS. `make signoff-1-0` does the same for releases 1.0 and 1.0.1 on revision 1 (signoff/cse.toml, then signoff/cse_1_0_1.toml, with the 1.0.1 hand-off). `SIGNOFF_FLAGS=--release` gives the release run, which compares its figures with runs/signoff.csv, so the record is written first by a run of its own with `--record`. Everything is rebuilt from the committed files into `build/`.

## Tools

The project needs these tools on the machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest. `tools/` holds everything that names those four tools.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog of the block, one module per file |
| tb/ | top-level testbench, the own reset and scan simulations, SRAM and cell models for the project's own simulations |
| model/ | the reference model and the test-case generator |
| tests/ | generated test cases, unit tests, model tests and bad inputs of the own checks |
| constraints/ | the SDC of the modes func and shift |
| flow/ | layout stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| eco/ | change files of the ECO stage, and the revision 2 patch of the RTL and tests |
| handoff/ | the committed hand-off views of release 1.1 (LEF, Liberty, SDC, crossing report and the MANIFEST of all views), and those of 1.0.1 in handoff/1.0.1 |
| doc/ | specification, interface, unit specifications, integration notes, design review, verification plan, release notes |
| runs/ | the table of runs and their records |
| tools/ | synthesis script, make includes and hooks of the tools |
