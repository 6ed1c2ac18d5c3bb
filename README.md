# cse: cell search and beam measurement engine

`cse` is the cell search and beam measurement engine of a 5G NR handset modem, one hardened block between the digital front end and the demodulator. It correlates two-antenna samples at 7.68 Msps against the three primary synchronization sequences at five frequency offsets with 64 correlator lanes, estimates the fractional offset, transforms the block's symbols, detects the secondary sequence among 336, equalizes the broadcast channel and combines its LLRs across blocks and bursts for an external polar decoder, and measures 32 cells by 8 beams. It is built in ASAP7 at a 1.125 GHz core clock with 13 SRAM macros, from RTL to GDS, in one flat level.

![Placed layout](doc/images/cse_placed.png)

The picture shows the placed block (487 x 97 um core): the quarter-clock control at the west end, the correlator array with the sample-buffer and replica SRAMs on the south edge, and the half-clock chain with the transform and LLR SRAMs at the east end. It is made by `make picture` from commit da13f4f (place 4) and scaled to 1,000 pixels.

## Status

The block is not signed off. The RTL, its specification, the reference model, the testbench and the flow to a routed GDS (`make route`) are complete, and placed timing is within 5% of every period. A sign-off run of the routed layout without the function group has been made in part (route 3); gate simulation, the hand-off views and a complete sign-off run are still to come, and the RTL is not frozen. Open items stand in `signoff/pending` with their figures.

## Targets and measured results

Each figure names the commit and the run that produced it. The runs are listed in `runs/runs.rst`.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| clk_core setup after placement, SS | at least -44 ps (5% of 888.9 ps) | -1.5 ps, 1 endpoint | da13f4f, place 4 |
| clk_half setup after placement, SS | at least -89 ps | +162.1 ps | da13f4f, place 4 |
| clk_quarter setup after placement, SS | at least -178 ps | +254.3 ps | da13f4f, place 4 |
| clk_scan setup after placement, SS (shift) | at least 0 ps | +6,400.3 ps | da13f4f, place 4 |
| Crossings among the synchronous clocks, SS and FF | no negative slack | worst setup +140.1 ps, worst hold +12.1 ps (placed, ideal clocks) | da13f4f, place 4 |
| Sustained input rate (bench figure sustained_msps) | at least 7.68 Msps | 8.80 Msps | da13f4f, function sign-off r3 |
| Bench runs | all pass | 12 of 12 | da13f4f, function sign-off r3 |
| Coverage of lines and branches | at least 90% each | 98.6% and 96.7% | da13f4f, function sign-off r3 |
| Peak latency from the last sample's write | at most 24 core cycles | 23 cycles (largest in the array unit test) | 31045bf, array unit test |
| Utilization after placement | 52% | 52.1% (core 487.08 x 97.20 um) | da13f4f, place 4 |
| SLVT cells | at most 25% | 4.4% of placed cells | da13f4f, place 4 |
| Scan chains | 16, chains 0 to 14 within 5% | 16, within 0.1%, a pattern shifts through every chain | da13f4f, place 4 |
| Cells | about 50,000 estimated | 100,854 synthesized, 107,508 placed | da13f4f, place 4 |
| Setup and hold after routing, extracted, SS and FF, both modes | no negative slack | setup +69.3 ps (clk_core, SS), hold +1.6 ps (clk_scan, FF) | 6a4b45a, route 3 |
| Insertion delay at SS | 350 ps (clk_core), 420 ps (divided) | 412.2 ps (clk_core, a miss), 389.0 and 391.0 ps | 6a4b45a, route 3 |
| Skew within each domain | at most 80 ps | 57.7 ps (clk_core, SS) | 6a4b45a, route 3 |
| Router violations | none | 0 | 6a4b45a, route 3 |
| Sign-off crossings, equivalence, LVS, structure, placement | pass | pass (8 of 8, 6 of 6, 7 of 7, 6 of 6, 4 of 4) | 6a4b45a, route 3 |
| Mutants caught, all modules and control logic | at least 85% of 30 and 70% of 20 | 70% of 30 (a miss); the control draw passes | d8af3cb, mutant run m1 |
| IR drop, DRC, gate simulation | specification | not judged yet | |

## Building and testing

The test command is `make ci`. It runs the sign-off command on the lock, design.json and every bench run, the model's and the units' own tests, the flow through detailed placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, the scan-chain check and the project's own checks against their bad inputs.

Other targets: `make synth`, `make place`, `make picture`, `make own-checks`, `make equivalence`. Everything is rebuilt from the committed files into `build/`.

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
| doc/ | specification, interface, unit specifications, integration notes, design review, verification plan |
| runs/ | the table of runs and their records |
| tools/ | synthesis script, make includes and hooks of the tools |
