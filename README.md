# cse: cell search and beam measurement engine

`cse` is the cell search and beam measurement engine of a 5G NR handset modem, one hardened block between the digital front end and the demodulator. It correlates two-antenna samples at 7.68 Msps against the three primary synchronization sequences at five frequency offsets with 64 correlator lanes, estimates the fractional offset, transforms the block's symbols, detects the secondary sequence among 336, equalizes the broadcast channel and combines its LLRs across blocks and bursts for an external polar decoder, and measures 32 cells by 8 beams. It is built in ASAP7 at a 1.125 GHz core clock with 13 SRAM macros, from RTL to GDS, in one flat level.

![Routed layout](doc/images/cse_routed.png)

The picture shows the delivered layout of release 1.0.1 (485.35 x 97.20 um core) without its supply mesh and fill: the clock generator and ring node at the west end, the quarter-clock control with its SRAMs on the north edge, the correlator array with the sample-buffer, replica and candidate SRAMs on the south edge, and the half-clock chain with the transform and LLR SRAMs at the east end. It is made by `make route` from commit f7a2e3d (eco run 2) and scaled to 1,000 pixels.

## Targets and measured results

Each figure names the commit and the run that produced it, as the run table in runs/ lists them. Release 1.0.1 is the layout of eco run 2 (commit f7a2e3d): release 1.0 (route run 5, commit 0760956) after the change file eco/cse_1_0_1.eco. make signoff run s10, with the release bars, rebuilt both layouts from a clean checkout of 89aceeb with an empty build folder, built the hand-off views and their test, ran the own checks and ran the command on both configurations against the committed record, and gave SIGNOFF PASS for each. The commits after f7a2e3d changed no input of the layout. Timing figures are on sign-off's parasitics. Insertion delay and skew are the later of the layout tool's timer and the open timer, which sign-off runs.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup, SS, func | no negative slack | +92.1 ps (worst, clk_core) | f7a2e3d, s10 |
| Hold, FF, func and shift | no negative slack | +6.7 ps (func and shift) | f7a2e3d, s10 |
| Slack in every mode and corner, sign-off | no negative slack | 36 of 36 items pass | f7a2e3d, s10 |
| Crossings among the synchronous clocks, SS and FF | no negative slack | worst setup +137.6 ps, worst hold +10.8 ps (clk_core to clk_quarter, FF) | f7a2e3d, s10 own checks |
| Insertion delay at SS, later timer | 350 ps (clk_core), 420 ps (divided) | 348.6 ps (clk_core), 381.4 and 339.7 ps | f7a2e3d, s10 own checks |
| The two timers on the latest sink of each clock | within 1 ps | 0.23 ps at most (clk_core, SS) | f7a2e3d, s10 own checks |
| Skew within each domain, SS and FF | at most 80 ps | 55.9 ps (clk_half, SS), 40.9 ps (clk_core, FF) | f7a2e3d, s10 own checks |
| Utilization after routing | 52% at the start | 53.8% (111,909 cells with 870 spare cells, 13 SRAMs) | f7a2e3d, s10 own checks |
| Die area | at most 49,712 um2 | 49,711.5 um2 | f7a2e3d, s10 |
| SLVT cells | at most 25% | 3.7% | f7a2e3d, s10 own checks |
| Scan chains | 16, chains 0 to 14 within 5% | 16, within 0.1%, a pattern shifts through every chain of the final netlist | f7a2e3d, s10 own checks |
| Four-state reset check | no control output unknown after reset | pass on the RTL and the final netlist | f7a2e3d, s10 own checks |
| Router violations, signals on M1 to M7 | none, M7 at most | 0, none above M7 | f7a2e3d, eco 2 and s10 |
| Change of release 1.0.1 against 1.0 | frozen logic, ports, pins, outline, placement and clock tree | 4 cells added, 6 nets rerouted, none resized, removed or moved, frozen 7 of 7 | f7a2e3d, s10 |
| Sustained input rate (bench figure sustained_msps) | at least 7.68 Msps | 8.75 Msps | 89aceeb, s10 |
| Bench runs | all pass | all pass (13 of 13 items), 65 s together in the 1.0.1 command of s10 | 89aceeb, s10 |
| Coverage of lines and branches | at least 90% each | 98.3% of lines (3,861 of 3,929) and 96.3% of branches (1,881 of 1,954) | 89aceeb, s10 |
| Mutants caught, all modules and control logic | at least 85% of 30 and 70% of 20 | 27 of 30 (90%) and 16 of 20 (80%), survivors 8, 30, 31, 90, 97 and 101, each proved equivalent on its unit (90 for resets of two cycles or more) | 89aceeb, s10 |
| Survivors proved on their units | all equivalent or caught | 8, 30, 31, 97 and 101 proved, 90 proved for resets of two cycles or more, its one-cycle test-mode reset undecided (open) | 89aceeb, make prove-mutants run pm10 |
| IR drop, static, per rail | at most 2.5% | 1.49% (VDD) and 1.45% (VSS), estimate | f7a2e3d, s10 |
| DRC, LVS, gate simulation, equivalence, logic against the RTL | pass | pass (DRC 3 of 3 with 0 violations in the judged rules, LVS 7 of 7, 16 of 16, 6 of 6, 7 of 7) | f7a2e3d, s10 |
| Committed hand-off views equal the built ones | equal | 6 of 6 | f7a2e3d, s10 |
| Peak latency from the last sample's write | at most 24 core cycles | 23 cycles (largest in the array unit test) | 31045bf, array unit test |
| Cells | about 50,000 estimated | 99,190 synthesized standard cells (sign-off's synth_cells, while the synthesis report's 99,203 counts the 13 SRAMs too), 111,909 placed and routed (with taps, spares, clock tree and repair buffers, without fill) | 89aceeb, s10 |
| Power, run test=workload, TT | reported | 88.92 mW, estimate, equal to the record | f7a2e3d, s10 |
| Stand-alone constraints against the working ones | within 2 ps | 66 of 66 figures within 0.01 ps | f7a2e3d, s10 |
| Complete sign-off, release | SIGNOFF PASS for each configuration, nothing pending | make signoff with the release bars in one step from an empty build folder, 3 hours 6 minutes: SIGNOFF PASS for signoff/cse.toml (29 passed, record 16 of 16) and for signoff/cse_1_0_1.toml (31 passed, frozen 7 of 7, goals 7 of 7, record 16 of 16). Route, hand-off and own checks passed | 89aceeb, s10 |

## Status

Release 1.0.1 is the delivered layout: release 1.0 (route run 5, commit 0760956, RTL frozen at e806c2a) after the change file eco/cse_1_0_1.eco (eco run 2, commit f7a2e3d), which adds the select drivers of the root multiplexers. It meets the core insertion delay limit in both timers (348.6 ps in the later one, the two within 0.23 ps), and the hand-off views in handoff/ are made from it. Its configuration signoff/cse_1_0_1.toml keeps the 1.0 layout frozen (7 of 7) and bounds the change by its goals. The die is 489.67 x 101.52 um (49,711.5 um2) and the core 485.35 x 97.20 um (47,176 um2).

make signoff passes in one step. Run s10 (`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 89aceeb with an empty build folder, 12:19 to 15:25 UTC on 2026-12-21) rebuilt both layouts, built and tested the hand-off views, passed the own checks, and gave SIGNOFF PASS with the release bars for both configurations, each of whose figures equalled the committed record (16 of 16 items each). The rebuilt LEF, netlist, Liberty views, constraints and crossing report equal the committed hand-off files byte for byte. The record in runs/signoff.csv was written by complete runs with `--record`: s8 for the 1.0 configuration and s7 for 1.0.1. The earlier one-step run s9 had lost the power and IR checks of 1.0.1 to the time-out of their workload simulation, so both configurations now double every time-out (patience = 2), and that simulation took 2,281 s (1.0) and 2,359 s (1.0.1) of its 4,800 s in s10.

These points remain open or estimated:

* Mutant survivor 90 is proved equivalent on its unit only for resets of two cycles or more, which the reset generator gives in functional mode. A reset of one cycle, which only the reset ports in test mode can give, is undecided, and signoff/pending lists it under prove-mutants. Survivors 8, 30, 31, 97 and 101 are proved equivalent (Cell Search Engine Verification, section 4.3).
* The GDS and SPEF that a rebuild writes differ from the hashes in handoff/MANIFEST in their time stamps only (the SPEF's date line and the GDS's structure dates). KLayout's layout comparison found the GDS of run s9 equal to that of run s5 in every cell and shape.
* clk_core meets its insertion delay limit by 1.4 ps in the later timer, not by the 20 ps that was sought.
* The SRAMs have typical timing views and power figures only, so paths through them, power and IR drop are estimates.
* The bench runs take 65 to 75 s together (65 s in the 1.0.1 command of s10, 66 s in its 1.0 command), over the 40 s that the sign-off command asks for, because the cases' samples are streamed at 7.68 Msps.
* The block has 99,190 synthesized standard cells against the requirements' estimate of about 50,000. LANES is 64, the lowest value that sustains 7.68 Msps in the specified array organization. A 62-lane array with one estimator pair shared by both groups would sustain it too and is open (Cell Search Engine Specification, section 4.4).

The Cell Search Engine Release Notes list what each release contains and its known limits.

## Building and testing

The test command is `make ci`. It runs the sign-off command on the lock, design.json, every bench run, coverage and mutants, the model's and the units' own tests, the flow through detailed placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, the scan-chain check and the project's own checks against their bad inputs. The sign-off of the function runs beside the layout steps, and `.ci/run` with an empty HOME took 16 minutes on a clean checkout of 659c031, against 23 minutes with the two run one after the other (56752e7).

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
