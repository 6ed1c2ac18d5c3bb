# cse: cell search and beam measurement engine

`cse` is the cell search and beam measurement engine of a 5G NR handset modem, one hardened block between the digital front end and the demodulator. It correlates two-antenna samples at 7.68 Msps against the three primary synchronization sequences at five frequency offsets with 64 correlator lanes, estimates the fractional offset, transforms the block's symbols, detects the secondary sequence among 336, equalizes the broadcast channel and combines its LLRs across blocks and bursts for an external polar decoder, and measures 32 cells by 8 beams. It is built in ASAP7 at a 1.125 GHz core clock with 13 SRAM macros, from RTL to GDS, in one flat level.

![Routed layout](doc/images/cse_routed.png)

The picture shows the delivered layout of release 1.0.1 (485.35 x 97.20 um core) without its supply mesh and fill: the clock generator and ring node at the west end, the quarter-clock control with its SRAMs on the north edge, the correlator array with the sample-buffer, replica and candidate SRAMs on the south edge, and the half-clock chain with the transform and LLR SRAMs at the east end. It is made by `make route` from commit f7a2e3d (eco run 2) and scaled to 1,000 pixels.

## Targets and measured results

Each figure names the commit and the run that produced it, as the run table in runs/ lists them. Release 1.0.1 is the layout of eco run 2 (commit f7a2e3d): release 1.0 (route run 5, commit 0760956) after the change file eco/cse_1_0_1.eco. make signoff runs s5 and s6 rebuilt it from a clean checkout of 2793fd5 with an empty build folder and passed the own checks on it (s6 on the same build, checked out at 8dc864a), and sign-off run s7 signed it off with every check on that build, checked out at 994315c. The commits after f7a2e3d changed no input of the layout. Timing figures are on sign-off's parasitics. Insertion delay and skew are the later of the layout tool's timer and the open timer, which sign-off runs.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup, SS, func | no negative slack | +92.1 ps (worst, clk_core) | f7a2e3d, s7 |
| Hold, FF, func and shift | no negative slack | +6.7 ps (func and shift) | f7a2e3d, s7 |
| Slack in every mode and corner, sign-off | no negative slack | 36 of 36 items pass | f7a2e3d, s7 |
| Crossings among the synchronous clocks, SS and FF | no negative slack | worst setup +137.6 ps, worst hold +10.8 ps (clk_core to clk_quarter, FF) | f7a2e3d, s6 own checks |
| Insertion delay at SS, later timer | 350 ps (clk_core), 420 ps (divided) | 348.6 ps (clk_core), 381.4 and 339.7 ps | f7a2e3d, s6 own checks |
| The two timers on the latest sink of each clock | within 1 ps | 0.23 ps at most (clk_core, SS) | f7a2e3d, s6 own checks |
| Skew within each domain, SS and FF | at most 80 ps | 55.9 ps (clk_half, SS), 40.9 ps (clk_core, FF) | f7a2e3d, s6 own checks |
| Utilization after routing | 52% at the start | 53.8% (111,909 cells with 870 spare cells, 13 SRAMs) | f7a2e3d, s6 own checks |
| Die area | at most 49,712 um2 | 49,711.5 um2 | f7a2e3d, s7 |
| SLVT cells | at most 25% | 3.7% | f7a2e3d, s6 own checks |
| Scan chains | 16, chains 0 to 14 within 5% | 16, within 0.1%, a pattern shifts through every chain of the final netlist | f7a2e3d, s6 own checks |
| Four-state reset check | no control output unknown after reset | pass on the RTL and the final netlist | f7a2e3d, s6 own checks |
| Router violations, signals on M1 to M7 | none, M7 at most | 0, none above M7 | f7a2e3d, eco 2 and s7 |
| Change of release 1.0.1 against 1.0 | frozen logic, ports, pins, outline, placement and clock tree | 4 cells added, 6 nets rerouted, none resized, removed or moved, frozen 7 of 7 | f7a2e3d, s7 |
| Sustained input rate (bench figure sustained_msps) | at least 7.68 Msps | 8.75 Msps | 994315c, s7 |
| Bench runs | all pass | all pass (13 of 13 items), 45 s together in the CI run of c6aa665 | 994315c, s7 |
| Coverage of lines and branches | at least 90% each | pass (3 of 3 items), 98.3% and 96.3% in r1, with the RTL and bench unchanged since | 994315c, s7 |
| Mutants caught, all modules and control logic | at least 85% of 30 and 70% of 20 | 27 of 30 (90%) and 16 of 20 (80%), with the survivors of r1 (CI run of c6aa665) | 994315c, s7 |
| Survivors proved on their units | all equivalent or caught | 30 proved, 8, 31, 90, 97 and 101 undecided (open) | 8dc864a, make prove-mutants |
| IR drop, static, per rail | at most 2.5% | pass (2 of 2 items), estimate. The figures of s7 were not kept, and r1 gave 1.49% (VDD) and 1.45% (VSS) on the 1.0 layout | f7a2e3d, s7 |
| DRC, LVS, gate simulation, equivalence, logic against the RTL | pass | pass (DRC 3 of 3 with 0 violations in the judged rules, LVS 7 of 7, 16 of 16, 6 of 6, 7 of 7) | f7a2e3d, s7 |
| Committed hand-off views equal the built ones | equal | 6 of 6 | f7a2e3d, s7 |
| Peak latency from the last sample's write | at most 24 core cycles | 23 cycles (largest in the array unit test) | 31045bf, array unit test |
| Cells | about 50,000 estimated | 99,190 synthesized standard cells (sign-off's synth_cells, while the synthesis report's 99,203 counts the 13 SRAMs too), 111,909 placed and routed (with taps, spares, clock tree and repair buffers, without fill) | 994315c, s7 |
| Power, run test=workload, TT | reported | 88.9 mW, estimate | f7a2e3d, s7 |
| Stand-alone constraints against the working ones | within 2 ps | 66 of 66 figures within 0.01 ps | f7a2e3d, s5 |
| Complete sign-off, release | SIGNOFF PASS for each configuration, nothing pending | s7: SIGNOFF PASS, 30 checks passed, 4 not applicable, no open row of the command. Release run r2 on the commit that holds the record was started and had not ended at the stop (open) | 994315c, s7; b7b2e68, r2 |

## Status

Release 1.0.1 is the delivered layout: release 1.0 (route run 5, commit 0760956, RTL frozen at e806c2a) after the change file eco/cse_1_0_1.eco (eco run 2, commit f7a2e3d), which adds the select drivers of the root multiplexers. It meets the core insertion delay limit in both timers (348.6 ps in the later one, the two within 0.23 ps), and the hand-off views in handoff/ are made from it. Its configuration signoff/cse_1_0_1.toml gave SIGNOFF PASS in run s7 with `--record` (30 checks passed, frozen 7 of 7, goals 7 of 7), on the build that make signoff run s5 made from a clean checkout with an empty build folder. The die is 489.67 x 101.52 um (49,711.5 um2) and the core 485.35 x 97.20 um (47,176 um2).

make signoff has not passed in one step. Runs s5 and s6 lost the 1.0.1 command to the machine's memory limit while the two configurations ran side by side, after route, hand-off views, their test and the own checks had passed. The target now runs the configurations one after the other and has not been run in full since. The release run r2 of 1.0.1, on the commit that holds its record (b7b2e68), was started and had not ended at the stop. The 1.0 configuration (signoff/cse.toml) keeps the record of the partial run s3 and its release run r1.

These points remain open or estimated:

* make signoff in one step, the release run r2 of 1.0.1 and a complete record of the 1.0 configuration, as above.
* Five mutant survivors (8, 31, 90, 97 and 101) are undecided on their units. Bounded model checks found no difference for 48, 10, 63, 58 and 59 cycles, and signoff/pending lists them under prove-mutants. Mutant 30 is proved equivalent (Cell Search Engine Verification, section 4.3).
* clk_core meets its insertion delay limit by 1.4 ps in the later timer, not by the 20 ps that was sought.
* The SRAMs have typical timing views and power figures only, so paths through them, power and IR drop are estimates.
* The bench runs take 50 to 60 s together, over the 40 s that the sign-off command asks for, because the cases' samples are streamed at 7.68 Msps.
* The block has 99,190 synthesized standard cells against the requirements' estimate of about 50,000. LANES is 64, the lowest value that sustains 7.68 Msps in the specified array organization. A 62-lane array with one estimator pair shared by both groups would sustain it too and is open (Cell Search Engine Specification, section 4.4).

The Cell Search Engine Release Notes list what each release contains and its known limits.

## Building and testing

The test command is `make ci`. It runs the sign-off command on the lock, design.json, every bench run, coverage and mutants, the model's and the units' own tests, the flow through detailed placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, the scan-chain check and the project's own checks against their bad inputs.

Other targets: `make synth`, `make place`, `make route` (to the GDS of release 1.0 and of the delivered layout of release 1.0.1, which end with their change files), `make picture`, `make own-checks`, `make prove-mutants` (unit proofs of the mutant survivors), `make path-report` (worst paths of each clock group), `make equivalence`, `make eco ECO=FILE` (a change file on the routed layout), `make spares` (the spare cells), `make handoff` (the views for chip integration, listed in the integration notes, with the test of the stand-alone constraints), `make handoff-commit` (the committed views in handoff/) and `make signoff`, which rebuilds both layouts from a clean checkout, builds the hand-off views, runs the complete sign-off of the 1.0 database (signoff/cse.toml) and then of the 1.0.1 change (signoff/cse_1_0_1.toml) beside the project's own checks and the hand-off test, and passes only on SIGNOFF PASS for each. `make signoff SIGNOFF_FLAGS=--release` is the release run, which compares its figures with runs/signoff.csv, so the record is written first by a run of its own with `--record`. Everything is rebuilt from the committed files into `build/`.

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
| eco/ | change files of the ECO stage |
| handoff/ | the committed hand-off views of the release (GDS, LEF, Liberty, netlist, SPEF, SDC, crossing report) |
| doc/ | specification, interface, unit specifications, integration notes, design review, verification plan, release notes |
| runs/ | the table of runs and their records |
| tools/ | synthesis script, make includes and hooks of the tools |
