# cse: cell search and beam measurement engine

`cse` is the cell search and beam measurement engine of a 5G NR handset modem, one hardened block between the digital front end and the demodulator. It correlates two-antenna samples at 7.68 Msps against the three primary synchronization sequences at five frequency offsets with 64 correlator lanes, estimates the fractional offset, transforms the block's symbols, detects the secondary sequence among 336, equalizes the broadcast channel and combines its LLRs across blocks and bursts for an external polar decoder, and measures 32 cells by 8 beams. It is built in ASAP7 at a 1.125 GHz core clock with 13 SRAM macros, from RTL to GDS, in one flat level.

![Routed layout](doc/images/cse_routed.png)

The picture shows the delivered layout of release 1.4 (485.35 x 97.20 um core) without its supply mesh and fill: the clock generator and ring node at the west end, the quarter-clock control with its SRAMs on the north edge, the correlator array with the sample-buffer, replica and candidate SRAMs on the south edge, and the half-clock chain with the transform and LLR SRAMs at the east end. It is made by `make route` from commit be973bd (route run 8) and scaled to 1,000 pixels.

## Releases

| Release | Layout | Register map | Sign-off configuration | Hand-off views |
|---|---|---|---|---|
| 1.0 | route run 5, commit 0760956, after eco/release.eco | revision 1 | signoff/cse.toml | none committed |
| 1.0.1 | 1.0 after eco/cse_1_0_1.eco (eco run 2, commit f7a2e3d) | revision 1 | signoff/cse_1_0_1.toml | handoff/1.0.1 |
| 1.1 | 1.0.1 after eco/cse_1_1.eco (eco run 3, commit ca396cf), metal only | revision 2 | signoff/cse_1_1.toml | handoff/1.1 |
| 1.2 | new layout with the pins of 1.0 to 1.1, route run 6, commit 585257c, after eco/release_1_2.eco | revision 2 | signoff/cse_1_2.toml | handoff/1.2 |
| 1.3 | new layout with the pins of 1.0 to 1.2, route run 7, commit ce71997, after eco/release_1_3.eco | revision 2 | signoff/cse_1_3.toml | handoff/1.3 |
| 1.4, delivered | new layout with the pins of 1.0 to 1.3, route run 8, commit be973bd, after eco/release_1_4.eco | revision 2 | signoff/cse_1_4.toml | handoff/ |

Release 1.4 decides a yield of the scheduler's turn list from the chain's end and the admission limit alone: a candidate yields to a listed timing of another candidate, served longer ago, that ends at most 650 samples after it (runs/rtl_3_yield_bound.rst). Two overlapping cells then also alternate when their blocks move by a few samples between bursts, and a cell whose block ends well before an overlapping pair keeps its bursts. Release 1.3 failed both, because it compared the distance exactly with a reach measured from the candidate that was in the chain. Release 1.3 is built and signed off at commit e203e8b, where eco/release_1_3.eco and signoff/cse_1_3.toml run. Both stay in this tree but are not part of its build or CI.

Release 1.3 serves two cells of different primary sequences whose blocks overlap in every burst in turn at any distance at which the chain can take only one of them, by a turn list in the scheduler (runs/rtl_2_turn_list.rst). Release 1.2 did so only when the blocks ended within PEAK_HOLD + 4 samples of each other. Release 1.2 is built and signed off at commit 1750b0f, where eco/release_1_2.eco and signoff/cse_1_2.toml run. Both stay in this tree but are not part of its build or CI.

Release 1.2 mends five faults at the ports that releases 1.0 to 1.1 share: cells of different primary sequences whose blocks overlap were not served in turn when the chain was idle, a fifth cell sent every filling slot, the raised threshold lasted one window too long, replica reads hung while samples came every 128 core cycles or faster, and a ring write could be performed after a short core reset (runs/rtl_1_five_faults.rst). Releases 1.0 to 1.1 are built and signed off at commit 3a5e0dd (`make signoff` and `make signoff-1-0` there), where their change files, eco/cse_1_1.eco's generator scripts/eco_1_1.py and scripts/change_paths.tcl still run. They stay in this tree but are not part of its build or CI.

Revision 2 of the register map lets the host clear DROP_COUNT with a CONTROL write of bits 1 and 2, and IDENTITY reads 0x0C5E0002 (Cell Search Engine Interface, section 10). rtl/, tb/, tests/ and model/ hold revision 1, and eco/cse_1_1.patch turns a copy of them into revision 2 (`make rev2`, build/rev2), which design_1_1.json names and the layout is made from. Both revisions carry the mends of 1.2 to 1.4.

## Targets and measured results

Each figure names the commit and the run that produced it, as the run table in runs/ lists them. The figures are those of the delivered layout, release 1.4 (route run 8, commit be973bd). Timing figures are on sign-off's parasitics. Insertion delay and skew are the later of the layout tool's timer and the open timer, which sign-off runs. The figures of 1.0 to 1.3 are in the release notes.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup, SS, func | no negative slack | +101.4 ps (worst, clk_core to clk_half, from u_correlator.job_group to u_estimator.partial_shift[2]; 1.3: +53.2 ps) | f06e23c, s19 |
| Hold, FF, func and shift | not below +5 ps | +7.6 ps in both modes (u_sample_buffer.g_bank[2].u_bank.u_macro/wd_in[32]; 1.3: +5.9 ps) | f06e23c, s19 |
| Slack in every mode and corner, sign-off | no negative slack | 36 of 36 items pass | f06e23c, s19 |
| Crossings among the synchronous clocks, SS and FF | positive | worst setup +101.7 ps (clk_core to clk_half, SS), worst hold +11.4 ps (clk_core to clk_quarter, FF) | be973bd, route 8 own checks |
| Insertion delay at SS, later timer | 350 ps (clk_core), 420 ps (divided) | 343.59 ps (clk_core), 350.17 and 333.35 ps | be973bd, route 8 own checks |
| The two timers on the latest sink of each clock | within 1 ps | 0.08 ps at most | be973bd, route 8 own checks |
| Skew within each domain, SS and FF | at most 80 ps | 51.9 ps (clk_core, SS), 34.5 ps (clk_core, FF) | be973bd, route 8 own checks |
| Utilization after routing | 52% at the start | 54.8% (115,895 cells with 910 spare cells, 13 SRAMs) | be973bd, route 8 own checks |
| Die area | at most 49,712 um2 | 49,711.5 um2 | f06e23c, s19 |
| Signal pins | as in releases 1.0 to 1.3 | 318 of 318 at their frozen shapes, LEF equal to handoff/1.3 | be973bd, route 8 floorplan check and make handoff |
| SLVT cells | at most 25% | 4.0% | be973bd, route 8 own checks |
| Scan chains | 16, chains 0 to 14 within 5% | 16, within 0.1%, a pattern shifts through every chain of the final netlist | be973bd, route 8 own checks |
| Four-state reset check | no control output unknown after reset | pass on the revision 2 RTL and the 1.4 netlist | be973bd, route 8 own checks |
| Router violations | none | 0 | be973bd, route 8 and s19 |
| Equivalence of the 1.4 netlist | with the revision 2 synthesis, and against the revision 2 RTL | 6 of 6, and 7 of 7 (192 of 71,623 compare points on random cycles) | f06e23c, s19 |
| Mended rules, each fault planted again fails its bench run | all caught | 7 of 7 caught (yield_far, turn_yield, admission_wait, every_eviction, hold_newest, replica_stall, request_in_reset) | f06e23c, s19 |
| Sustained input rate (bench figure sustained_msps) | at least 7.68 Msps | 8.75 Msps | f06e23c, s19 |
| Bench runs, revision 2 | all pass | 17 of 17 items, the twelve runs with the parts of admission, fairness, scheduling, admission_order and ring_access, 102 s together | f06e23c, s19 |
| Bench runs, revision 1 | all pass | 11 of 11 runs | c534075, CI |
| Unit and model tests, both revisions | all pass | ingress, array, chain, pbch and control (18 checks on revision 1, 31 on revision 2), model tests | c534075, CI |
| Coverage of lines and branches | at least 90% each | 98.7% of lines (3,961 of 4,015) and 96.9% of branches (1,924 of 1,985) | f06e23c, s19 |
| Mutants caught, all modules and control logic | at least 85% of 30 and 70% of 20 | 27 of 30 (90%) and 16 of 20 (80%), survivors 8, 30, 31, 91, 98, 101 and 102 | f06e23c, s19 |
| Survivors proved on their units | all equivalent or caught | 8, 30, 97 and 101 proved (97 and 101 are 98 and 102 of the draw), 100 (101) caught by the array unit test, 90 (91) proved for resets of two cycles or more, its one-cycle test-mode reset undecided, 31 undecided (its proof did not end in 1,200 s on 1.4 in pm13, nor in 5,400 s with either of two engines on 1.3 in pm12b; open) | 466f147, make prove-mutants run pm13 |
| IR drop, static, per rail | at most 2.5% | 1.49% (VDD) and 1.44% (VSS), estimate | f06e23c, s19 |
| DRC, LVS, gate simulation | pass | pass (DRC 3 of 3 with 0 violations in the judged rules, LVS 7 of 7, gate simulation 24 of 24) | f06e23c, s19 |
| Committed hand-off views equal the built ones | equal | 6 of 6 | f06e23c, s19 |
| Peak latency from the last sample's write | at most 24 core cycles | 23 cycles (largest in the array unit test) | d1b8fb0, array unit test |
| Cells | about 50,000 estimated | 101,705 synthesized standard cells of revision 2, 115,895 placed and routed (with taps, spares, clock tree and repair buffers, without fill) | be973bd, route 8 |
| Power, run test=workload, TT | reported | 88.94 mW, estimate | f06e23c, s19 |
| Stand-alone constraints against the working ones | within 2 ps | 66 of 66 figures within 0.01 ps | be973bd, make handoff |
| Complete sign-off of release 1.4 | SIGNOFF PASS, nothing pending | SIGNOFF PASS cse_1_4: 29 passed, with `--record`, faults 7 of 7; release run: SIGNOFF PASS cse_1_4, 30 passed, record 16 of 16; signoff/pending holds only the project's own rows for the proofs of survivors 31 and 90 | f06e23c, s19; c534075, s20 |

## Status

Release 1.4 is the delivered layout: a new layout of revision 2 of the register map with the yield bound of RTL run 3, the turn list of RTL run 2 and the five mends of RTL run 1, in the outline of RTL freeze (die 489.67 x 101.52 um, 49,711.5 um2, core 485.35 x 97.20 um) and with the signal pins of releases 1.0 to 1.3, shape for shape (route run 8, commit be973bd). The layout scripts are those of 1.3, and eco/release_1_4.eco ends the route with the timing repairs only, which changed nothing. signoff/cse_1_4.toml signs it off against the revision 2 RTL and its synthesis, with no frozen table, and plants seven faults again from tests/faults/, requiring its bench run to fail. The hand-off views in handoff/ are those of 1.4, with those of 1.3 in handoff/1.3, 1.2 in handoff/1.2, 1.1 in handoff/1.1 and 1.0.1 in handoff/1.0.1.

Its complete run s19 (`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit f06e23c with an empty build folder, 16:23 to 18:30 UTC on 2026-12-23) rebuilt the synthesis, the layout and the hand-off views, passed the own checks and the hand-off test, and gave SIGNOFF PASS with 29 checks passed and the seven faults caught, and wrote the record (runs/signoff_8_release_1_4.rst). The lock check had nothing to compare beside the clean checkout, and `signoff lock` in the working tree gave LOCK PASS. The release run s20 (`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit c534075, which holds that record, with an empty build folder, 18:32 to 20:43 UTC on 2026-12-23, with CI sharing the machine for its first 22 minutes) rebuilt everything again and gave SIGNOFF PASS with 30 checks passed, its record check among them (16 of 16 figures within their bounds of runs/signoff.csv).

These points remain open or estimated:

* Mutant survivor 31 (a reset write of the scheduler's slot reference table) was proved equivalent on its unit for 1.2. On the scheduler of 1.3 the proof with its invariant did not end in 1,200 s (run pm12), nor in 5,400 s with Yices or with abc pdr (run pm12b), and on that of 1.4 not in 1,200 s (run pm13), so it is undecided. Survivor 90 is proved only for resets of two cycles or more, which the reset generator gives in functional mode. A reset of one cycle, which only the reset ports in test mode can give, is undecided. signoff/pending lists both under prove-mutants.
* The turn list holds four timings, so a fifth refused timing in one burst is not entered. Of three overlapping timings the model serves the earliest in half the bursts and the others in a quarter each. A candidate that yields to a timing that does not come again loses that burst. No test reaches a refused block that wraps past the burst boundary, a full list or a burst end in the cycle of an admission.
* A candidate about 640 to 650 samples before a listed timing can yield although its chain would not have refused that timing, and loses that burst. The bound of 650 assumes the specified sample rate, and at the array's highest rate it keeps 5 of the 7 samples of tolerance. No test reaches either band.
* clk_core's insertion delay is 343.6 ps at SS, 6.4 ps inside its limit of 350 ps.
* The delivered shift-mode constraints give a setup slack at SS 1.6 ps above that of the sign-off command, which was not traced. The functional figures agree within 0.01 ps.
* The bench does not run case 2 with a frame phase (the control unit test does), replica reads in a stream at 7.68 Msps with the search running, or short resets during ring reads. The replica read's bound of 256 core cycles rests on the RTL, and the longest wait seen was 248 cycles.
* The project's equivalence job gives no answer on a routed netlist. Sign-off's equivalence with the revision 2 synthesis and its logic check against the revision 2 RTL prove the 1.4 netlist.
* The GDS and SPEF that a rebuild writes differ from the hashes in the MANIFEST in their time stamps only, and the MANIFEST names the checkout's commit "with local changes".
* The SRAMs have typical timing views and power figures only, so paths through them, power and IR drop are estimates.
* The bench runs take more than the 40 s that the sign-off command asks for (twelve runs on revision 2, the most it allows), because the cases' samples are streamed at 7.68 Msps.
* The block has 101,705 synthesized standard cells against the requirements' estimate of about 50,000. LANES is 64, the lowest value that sustains 7.68 Msps in the specified array organization. A 62-lane array with one estimator pair shared by both groups would sustain it too and is open (Cell Search Engine Specification, section 4.4).

The Cell Search Engine Release Notes list what each release contains and its known limits.

## Building and testing

The test command is `make ci`. It runs the sign-off command on the lock, design.json, every bench run, coverage and mutants of revision 1, the model's and the units' own tests, the flow through detailed placement of the revision 2 netlist with its checks (the frozen pins among them), equivalence of the placed netlist with the revision 2 RTL, the early sign-off of the placed layout, the scan-chain check and the project's own checks against their bad inputs. For revision 2 it runs the model and unit tests of the patched copy, the sign-off command on its lock, design file and bench, and run drop_clear of the revision 2 testbench on the revision 1 RTL, which must keep DROP_COUNT as 1.0 does. The three parts run side by side. `.ci/run` with an empty HOME and CI_JOBS=6 passed in 22 minutes on a clean checkout of c534075 while sign-off run s20 shared the machine.

Other targets: `make synth-1-1` (the revision 2 netlist of the layout), `make synth` (revision 1), `make rev2` (the patched copy), `make place`, `make route` (to the GDS of release 1.4, ending with its change file, and the picture), `make picture`, `make own-checks`, `make check-floorplan`, `make prove-mutants` (unit proofs of the mutant survivors), `make path-report` (worst paths of each clock group), `make equivalence` (a layout netlist against the revision 2 RTL), `make eco ECO=FILE` (a change file on the routed layout), `make spares` (the spare cells), `make handoff` (the views of release 1.4 for chip integration, listed in the integration notes, with the test of the stand-alone constraints) and `make handoff-commit` (the committed views in handoff/). `make signoff` rebuilds the layout from a clean checkout, builds the hand-off views, runs the complete sign-off of release 1.4 (signoff/cse_1_4.toml) beside the project's own checks and the hand-off test, and passes only on SIGNOFF PASS. `SIGNOFF_FLAGS=--release` gives the release run, which compares its figures with runs/signoff.csv, so the record is written first by a run of its own with `--record`. Everything is rebuilt from the committed files into `build/`. Release 1.3 is built and signed off at commit e203e8b, release 1.2 at commit 1750b0f, and releases 1.0 to 1.1 at commit 3a5e0dd.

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
| handoff/ | the committed hand-off views of release 1.4 (LEF, Liberty, SDC, crossing report and the MANIFEST of all views), and those of 1.3, 1.2, 1.1 and 1.0.1 in handoff/1.3, handoff/1.2, handoff/1.1 and handoff/1.0.1 |
| doc/ | specification, interface, unit specifications, integration notes, design review, verification plan, release notes |
| runs/ | the table of runs and their records |
| tools/ | synthesis script, make includes and hooks of the tools |
