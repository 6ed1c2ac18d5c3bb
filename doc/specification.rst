=====================================
Cell Search Engine Specification
=====================================

1 Design
========

The cell search engine (``cse``) finds NR cells and measures their beams for a handset modem. It sits between the digital front end on its south edge and the demodulator on its north edge. Samples from two antennas arrive at 7.68 Msps and fill a sample buffer. A correlator array matches them against the three primary sequences at five frequency-offset hypotheses each, and a peak unit keeps the candidates. For each admitted candidate an estimator takes the fractional frequency offset, a 256-point transform recovers the subcarriers of the block's four symbols, the secondary sequence is detected coherently among its 336 candidates, and the broadcast-channel unit equalizes the block and combines its LLRs across blocks and bursts for the external polar decoder. A measurement engine accumulates power and quality for 32 cells by 8 beams, and a scheduler orders the work.

The block is one flat level named ``cse`` in ASAP7 at a 1.125 GHz core clock, with 64 correlator lanes and 13 single-port SRAMs. What is seen at the ports and registers is given in the Cell Search Engine Interface document, which describes revision 2 of the register map. Each unit's arithmetic, pipeline and memory layout is given in its unit specification (Array, Chain, Broadcast Channel and Control unit specifications). The NR figures that the design uses come from 3GPP TS 38.211 and TS 38.212.

The numerology is fixed. A symbol is 274 samples at 7.68 Msps, an 18-sample cyclic prefix and a 256-sample useful part, and the subcarrier spacing is 30 kHz. The 240 subcarriers k of an SS/PBCH block are taken at transform bin (k - 120) mod 256. A block spans four symbols, or 1,096 samples.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The block has five clocks. The divided clocks are made on the block and are generated clocks in the constraints.

.. table:: Clocks

   ===========  ============================  =========  ==========================================
   Clock        Source                        Period     Logic
   ===========  ============================  =========  ==========================================
   clk_core     port clk_core                 888.9 ps   ingress, sample buffer, correlator array,
                                                         peak unit, report and LLR ports
   clk_half     root gate, every second edge  1777.8 ps  estimator, transform, secondary detector,
                                                         broadcast-channel unit
   clk_quarter  root gate, every fourth edge  3555.6 ps  scheduler, measurement engine, registers
   clk_ring     port clk_ring, asynchronous   10 ns      register ring node
   clk_scan     port clk_scan                 10 ns      every register, in shift mode only
   ===========  ============================  =========  ==========================================

The clock generator stands at the west end. A root multiplexer selects clk_scan in place of clk_core when test_mode is high, and a second one does the same for clk_ring. Each multiplexer is built in the RTL from two levels of SLVT NAND gates, which keeps it to about 25 ps of the core clock's insertion delay at SS. Behind the core multiplexer three root clock gates of one cell type make the roots of clk_core, clk_half and clk_quarter. The layout sizes all three alike (ICGx5). Their enables come from registers on the multiplexer output. The core gate's enable is held high, the half gate's is high in every second cycle and the quarter gate's in every fourth, from a two-bit phase counter. Every divided edge is therefore a clk_core edge delayed by the same cell as the core root, and the clock tree is built as one tree from the multiplexer output that balances all sinks of the three domains together.

The same registers give the core logic two enables. half_phase is high in the core cycle that ends on a half edge, and quarter_phase in the core cycle that ends on a quarter edge. Sampled at a half edge, quarter_phase is high exactly when that edge is also a quarter edge, so the half domain uses it too.

2.2 Crossings among the synchronous domains
-------------------------------------------

Every path among clk_core, clk_half and clk_quarter is timed at the clk_core period. There is no false path and no clock group among them. Two rules make the timed transfers correct. A register that feeds a slower domain changes only at an edge of that domain, because its load enable is the slower domain's phase signal, so the slower domain sees one value for its whole period. A faster domain acts on a slower register's value once, in the cycle qualified by the slower domain's phase signal. A multicycle path would be allowed only where the launching register is enabled by a phase signal and a testbench assertion checks it. The design has none.

The ring crossing into clk_quarter is a request and acknowledge handshake through two-flop synchronizers, with the address, write flag and data held stable in registers that take no reset. It is bounded in the constraints by a maximum delay and has no hold check.

2.3 Resets
----------

The block has two reset ports, both active low.

.. table:: Resets

   ===========  ==================================  ================================================
   Port         Domains reset                       Synchronization
   ===========  ==================================  ================================================
   rst_core_n   clk_core, clk_half, clk_quarter     assertion and release through a two-flop
                                                    synchronizer on the core multiplexer output,
                                                    then released on a quarter edge for all three
   rst_ring_n   clk_ring                            assertion and release through a two-flop
                                                    synchronizer on the ring multiplexer output
   ===========  ==================================  ================================================

Both edges of each reset pass the synchronizer, so every synchronous reset in the block starts and ends on a timed clock edge. A reset that reached the registers' data inputs directly, at its own time, could clear an SRAM address register while a write-enable register missed it, and write a retained memory. Every register has a synchronous reset, because the kit's scan flip-flops have none of their own. The synchronizer flip-flops are the only non-scan registers. In test mode the resets are taken from the ports directly.

While the core reset request is high, the phase counter is held and the divided clocks stop. After it falls, the domain reset is held for two more quarter periods, so that every divided register sees it at least twice, and is released on a quarter edge for the three domains together.

A core reset alone leaves the ring node running. The engine is then not ready until the hardware has cleared the 432 LLR slot words and the 256 measurement entries, which are accumulated by read, add and write. A ring reset alone leaves the core domains running. The Cell Search Engine Interface, section 8, gives what each reset does at the ports.

2.4 Modes
---------

The block has two modes. In ``func``, test_mode and scan_en are held low by case analysis. In ``shift``, test_mode is held high, scan_en is free and timed, and clk_scan is the only clock. Capture is not a specified mode.

Scan uses 16 chains. Chain 15 holds the clk_ring registers alone, so no chain passes between the two clock trees. Chains 0 to 14 hold the rest and are balanced to within 5% in length. The kit's scan flip-flop has only an inverted output, so chains invert, and no chain ends on the first stage of a synchronizer. The scan ports are declared in the RTL, with scan_out tied low there, and the chains are stitched by location after placement. The test-enable pin of every clock gate is driven by scan_en.

3 Units
=======

The units, their clocks and their sizes are these. The plan's estimate came to about 64,000 cells before clock-tree and repair buffers. The synthesized count of commit da13f4f is the corrected planned size, about 101,000 cells, or about 108,000 placed with scan flip-flops and repair buffers and 6,700 taps (runs synth 1 and place 4). Registers are a fifth of the cells, and the kit has no flip-flop with an enable or a synchronous reset, so each register bit costs about three cells.

.. table:: Units

   ======================  =================  ========  ============================================  ======  ===========
   Unit                    Module             Clock     Function                                      Plan    Synthesized
   ======================  =================  ========  ============================================  ======  ===========
   Clock generator         cse_clkgen         core      root multiplexers and gates, phase counter,   100     22
                                                        reset release, readiness
   Ingress                 cse_ingress        core      sample port register, index, drop rule        1,000   1,098
   Sample buffer           cse_sample_buffer  core      four banks, bank use, symbol-load engine      1,000   2,181
   Correlator array        cse_correlator,    core      two groups of 32 lanes, replica delay,        31,000  45,726
                           cse_corr_lane                window control, estimator lanes
   Peak unit               cse_peak           core      magnitude, antenna combining, per-sequence    2,500   4,091
                                                        threshold, maximum, candidate write
   Estimator               cse_estimator,     half      offset angle by CORDIC, derotation, chain     3,500   10,161
                           cse_cordic                   sequencing
   Transform               cse_transform,     half      256-point radix-2 in-place transform of both  6,000   6,356
                           cse_twiddle                  antennas
   Secondary detector      cse_sss            half      channel from the primary symbol, coherent     4,000   5,745
                                                        search of 336 sequences, eight at a time
   Broadcast-channel unit  cse_pbch and its   half      DMRS search, channel estimate, equalizer,     8,000   11,851
                           sub-modules                  descrambling, difference encoder, combining
   Measurement engine      cse_measure        quarter   power and quality of 32 cells by 8 beams      1,500   1,268
   Scheduler               cse_scheduler      quarter   peak hold, admission, cell list, slots,       2,500   8,939
                                                        reports
   Register block          cse_regs,          quarter,  ring protocol, crossing, registers, memory    1,500   2,157
                           cse_ring_node      ring      windows
   Output ports            cse_report_port,   core      output buffers and valid/ready registers      1,500   1,199
                           cse_llr_port
   Total                                                                                              64,100  100,854
   ======================  =================  ========  ============================================  ======  ===========

4 Data Flow and Timing
======================

4.1 Correlator array
--------------------

The array evaluates 15 hypotheses on two antennas, 30 correlations of 256 taps for every input sample. Hypothesis h is the primary sequence N_ID2 = h / 5 at the frequency offset (h mod 5 - 2) x 15 kHz. A tap multiplies a sample, cut to its 15 most significant bits, by the conjugate of a sign-quantized replica, which is a sign selection, and adds the result to 24-bit I and Q accumulators. The selection and the accumulation complete in one core cycle in every lane. With 15-bit samples a window stays within 24 bits, except in the single case of every component at the negative full scale, where the sum wraps.

One window needs 7,680 replica bits, while the 32-bit replica memory gives 4,688 bits in a sample period, so every replica word read serves two windows. The array has two groups of 32 lanes, each with 30 search lanes and 2 estimator lanes. A group sweeps the 256 taps of a window in 256 steps, oldest sample first. Group A ends the windows of even samples and reads the replica memory, and group B ends those of odd samples and takes the same words from a register delay of group A's reads, D steps later. Both groups stall together when either waits for the newest sample of its window.

Samples are interleaved over four single-port banks by the low two bits of their index, so the two groups must never need one bank in the same step. When group A is at tap k of the window that ends on sample n, and group B is D steps behind, group B reads sample n + k - D while k < D, in the window that ends on sample n - 1, and sample n - 254 + k - D afterwards, in the window that ends on sample n + 1. The bank distance between the groups is therefore (255 - D) mod 4 or (1 - D) mod 4. With D = 147 it is 0 in the first 147 steps and 2 in the other 109, so the groups meet on one bank in more than half of the steps. Any even delay puts the groups one or three banks apart in every step. The delay is 128 steps, because it also spaces the window ends evenly, 128 steps from an end of group A to the next end of group B and 128 back. Both groups then end their windows on time at every sample spacing of 128 cycles or more, while a delay of 148 would leave group B's windows up to two cycles late at the 146-cycle spacing of 7.68 Msps (Array unit specification, section 4.2). The estimator lanes follow the sweep of group A for a candidate that ends on an even sample and of group B for an odd one, on a window whose end differs from the candidate's by 2 modulo 4, which puts their reads on the third bank. An ingress write takes the fourth bank or stalls the array for one cycle.

Each group ends a window every two sample periods (256 of 293 cycles), so the array needs 128 cycles for each sample against the 146.5 available, and can sustain about 8.7 Msps. A sample that arrives while four samples wait for the array is dropped. The ingress counts the drops in DROP_COUNT and flags them in STATUS.overrun at each quarter edge. The host can clear the flag alone, or in revision 2 the flag and the count together (Cell Search Engine Interface, section 3).

4.2 Peak path
-------------

When a window ends, each lane copies its accumulators into a result register. The peak unit drains a group's 30 results through four magnitude units in eight cycles, adds the two antennas of each hypothesis, compares each hypothesis with the threshold of its own primary sequence, and takes the largest of those that pass among the enabled hypotheses. The scheduler holds a peak per primary sequence, raising only that sequence's threshold for PEAK_HOLD samples, so a weaker cell of another sequence whose block starts a few samples later is still a candidate. A peak must reach the scheduler within 24 core cycles of the write of the last sample of its window, including the wait for the next quarter edge. The budget is the following.

.. table:: Peak latency budget

   ======================================  ======
   Step                                    Cycles
   ======================================  ======
   last read and accumulate                2
   drain, combining and comparison         12
   candidate register and crossing         2
   wait for the quarter edge (at most)     4
   spare                                   4
   total                                   24
   ======================================  ======

An RTL assertion checks the bound in every simulation, counting from the sample write. The peak unit takes the hypothesis mask and the three thresholds when it starts to drain a window, so a change that the scheduler makes after a peak applies to the next window, one sample period later, and no window waits for it.

4.3 Candidate path
------------------

A block of four symbols spans 1,096 samples, more than the buffer's 1,024. With c the end sample of the primary window, the useful part of symbol l starts at sample c - 255 + 274 l. Symbol 0 is overwritten when sample c + 769 is written, and symbol 1 when sample c + 1,043 is. The broadcast DMRS positions and sequence depend on the cell identity, which comes from symbol 2, so the chain takes the symbols in the order 0, 2, 1, 3. The broadcast-channel unit takes symbol 2's broadcast subcarriers from the same transform result as the secondary detector.

The scheduler admits one candidate at a time into the half-domain chain, and only while at most 256 samples have been written after its end sample. The Chain unit specification derives the chain's timeline and shows that every candidate admitted within this limit reads symbols 0 and 1 before they are overwritten. Among waiting candidates the scheduler prefers the timing that was served longest ago, and then the larger metric, so that a weaker cell whose block overlaps a stronger one in every burst is still served. A candidate that finds the chain free waits for the candidates of other primary sequences still in their peak holds, so that overlapping blocks are chosen together also then. When blocks end too far apart for that, a candidate yields to a later timing that its chain refused in the burst before and that was served longer ago, so the two alternate at any distance at which the chain can take only one of them (Control Unit Specification, section 2.5).

Blocks of one burst of one cell are combined. Blocks of later bursts are combined only once the host has given the cell's frame phase. They are then first corrected by the codeword difference that their frame number causes. The broadcast-channel transport chain (3GPP TS 38.212, section 7.1) is linear over GF(2) for a fixed cell, except the payload scrambling of section 7.1.2, whose segment follows the second and third least significant bits of the frame number. The difference encoder therefore encodes the difference of the two payloads together with the difference of their two scrambling segments.

4.4 Sizing parameter LANES
--------------------------

LANES is the number of correlator lanes, and it is 64. Each group holds LANES / 2 lanes, two of them estimator lanes and the rest search lanes with one correlation each. A sample needs 30 correlations of 256 taps, or 7,680 lane cycles, and a sample period at 7.68 Msps is 146.48 core cycles. The requirements' figure of 120 cycles shares that work among all 64 lanes. The estimator lanes take no part in the search, so the 60 search lanes need 128 cycles.

With 30 search lanes a group ends a window in 256 steps, and the two groups, 128 steps apart, end one window every 128 steps (section 4.1). Below 64 lanes a group has fewer than 30 search lanes and cannot hold a window's 30 correlations. Each group reads one sample in a step and the four banks are all in use, so the idle lanes cannot start another window, and the correlations left over need a second sweep of the same 256 samples. A window then takes 512 steps, however few lanes are missing. A second sweep that followed the first would also end 256 cycles after the window's newest sample and miss the 24-cycle peak latency, unless every lane held a second pair of accumulators and the two sweeps alternated step by step.

The cells of each lane were counted by ``scripts/lane_cells.py`` in the netlist that ``make synth`` writes at commit 20241f2, whose RTL is that of e806c2a (99,203 cells). Registers were assigned to a lane by their instance names. A logic cell was assigned to a lane when every register that it drives, up to the next register stage, belongs to that lane. A search lane holds 517 cells on average (500 to 544), which are 132 flip-flops (accumulators, result register, operand register, clear and reset) and 385 logic cells. An estimator lane holds 415 cells, 96 of them flip-flops. A further 3,366 cells serve several search lanes, the logic that each block of eight lanes shares to form its sums and differences (1,689) and the drain multiplexer (1,677), or about 56 for each search lane. The 64 lanes hold 32,664 cells, a third of the block.

The table gives each value of LANES in this organization. Only LANES = 64 was synthesized. The other counts are derived by removing search lanes at 517 cells each, rounded to hundreds, and leave out the control of a second sweep.

.. table:: LANES and sustained rate

   =====  ===========  ======  =========  ==========  ===========  ===========
   LANES  Search       Sweeps  Cycles     Sustained   Lane cells   Block cells
          lanes per    per     per        rate
          group        window  sample     (Msps)
   =====  ===========  ======  =========  ==========  ===========  ===========
   56     26           2       256        4.39        28,500       95,100
   58     27           2       256        4.39        29,600       96,100
   60     28           2       256        4.39        30,600       97,100
   62     29           2       256        4.39        31,600       98,200
   64     30           1       128        8.79        32,664       99,203
   =====  ===========  ======  =========  ==========  ===========  ===========

The sustained rate is the core clock divided by the cycles per sample. At LANES = 64 the testbench measures 8.75 Msps (sign-off run s1). In this organization 64 is therefore the lowest value that sustains 7.68 Msps, and the only one in the table that does. No value from 56 to 96 brings the block near the requirements' estimate of about 50,000 cells, because 8 lanes fewer would remove only 4% of its cells.

One departure from this organization would lower LANES to 62, and it is open. Only one estimator job runs at a time, and the RTL already feeds both estimator pairs from one operand register and clocks only the pair of the job's group. One pair that follows either group would keep 128 cycles per sample and remove two estimator lanes (830 cells) and the 192-bit selection of partial_data between the pairs, about 1% of the block. It changes the frozen RTL and has been neither synthesized nor simulated.

5 Memories
==========

The block has 13 single-port SRAMs, each behind a wrapper (``cse_sram_WORDSxBITS``). Read data appears in the cycle after a read.

.. table:: Memories

   ================  =================  =====  =======  ===========================================================
   Memory            Macro              Count  Clock    Contents
   ================  =================  =====  =======  ===========================================================
   sample buffer     fakeram_256x64     4      core     1,024 samples of both antennas, bank = index bits 1:0
   replicas          fakeram7_256x32    1      core     30 sign bits of each tap, loaded over the register ring
   peak candidates   fakeram7_256x34    2      core     candidate records, bank = the group that ended the window
   transform         fakeram7_128x64    2      half     one symbol, 256 bins of both antennas
   LLR combining     fakeram_256x64     2      half     four slots of 864 8-bit LLRs (words 0 to 431), channel
                                                        store of 127 subcarriers by 2 antennas at 8-bit I and Q
                                                        (words 432 to 495)
   measurements      fakeram_256x64     1      quarter  256 entries of (cell, beam)
   cell list         fakeram7_128x64    1      quarter  tracked cells and the scheduler's service record
   ================  =================  =====  =======  ===========================================================

The SRAMs have typical-corner views only, so their timing is derated by 10% and figures that rest on them are estimates. For the static drop analysis every SRAM type with an instance on clk_core is taken at 2.0 mW and fakeram7_128x64 at 1.0 mW, so every SRAM is analysed at least at its required figure.

6 Floorplan
===========

The core is a strip with a 5:1 aspect ratio, long edges north and south, between the front end and the demodulator. Standard cells and macros fill 52% of it at the floorplan, with the SRAM hold buffers and the clock tree allowed for. The floorplan stage derives the core from the synthesized netlist, and for commit da13f4f the derivation is this.

.. table:: Core size

   ===================================================  ==========
   Item                                                 Area (um2)
   ===================================================  ==========
   cells from synthesis                                 15,102.9
   growth of 23,318 flip-flops into scan flip-flops     1,699.0
   hold buffers, five for each of 867 SRAM inputs       316.0
   clock tree allowance, 1,166 buffers                  272.0
   tap cells                                            126.0
   SRAMs                                                7,100.4
   total                                                24,616.3
   core at 52%                                          47,339
   ===================================================  ==========

The core is therefore 487.08 um by 97.20 um (5.01:1, 360 rows). The die adds a margin of 2.16 um on every side for the pins. Data enters on the south edge and leaves on the north edge, and the units are placed along the strip in the order of the candidate flow. The regions from west to east are these.

.. table:: Regions

   ==========  ===========  =========================================================================
   x range     Region       Contents
   ==========  ===========  =========================================================================
   0 to 6%     clocking     clock and reset ports, root multiplexers and gates, reset synchronizers,
                            ring node, scan ports
   6 to 19%    quarter      scheduler, register block, measurement engine, cell list and
                            measurement SRAMs on the north edge
   19 to 71%   core         report port and pins at the west end of the north edge, peak unit and
                            candidate SRAMs at the west end, ingress and sample pins on the south edge,
                            sample-buffer and replica SRAMs in a row on the south edge, the two lane
                            groups and the replica delay north of them
   71 to 100%  half         estimator next to the sample buffer, transform SRAMs, secondary detector,
                            broadcast-channel unit, LLR SRAMs, LLR port and pins on the north edge
   ==========  ===========  =========================================================================

The ranges follow the content of each region and are recomputed from the synthesized cell counts, so that the logic fills the free area of each region about equally. SRAMs stand flush with a core edge, in R0 or MY only, because their pins are horizontal M4 shapes on one side. The pin side faces the logic that drives the SRAM, with a channel of at least 6 um on that side for hold buffers. North and south pins are on M5, west pins on M4 and M6. Units are kept in their regions by placement guides, not fences.

The power grid has M1 and M2 rails, M5 and M6 straps over the whole core and over every SRAM, and a top mesh on M8 and M9 whose M9 straps are the block's supply pins. Signals route on M1 to M7. The clock trunk runs east from the west end along the middle of the strip.

7 Budgets
=========

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% OCV derates on cells and nets, 10% on the SRAMs, 27 ps setup and 8 ps hold uncertainty. The other targets are these.

.. table:: Targets

   ===================  ==================================================  ===============
   Target               Limit                                               Measured by
   ===================  ==================================================  ===============
   Insertion delay      350 ps on clk_core, 420 ps on clk_half and          project script
                        clk_quarter
   Skew                 80 ps within each domain                            project script
   SLVT cells           25% of cells at most                                project script
   Static IR drop       2.5% on each rail                                   signoff
   Routing              signals on M1 to M7                                 signoff
   Real-time input      at least 7.68 Msps (bench figure sustained_msps)    testbench
   Peak latency         24 core cycles from the write of a window's last    RTL assertion
                        sample
   ===================  ==================================================  ===============

After placement with scan flip-flops, clock gates, derates and uncertainty in, the worst slow-corner path must be within 5% of its period before the RTL is frozen. LVT is the main threshold, with RVT where slack allows and SLVT only on paths that need it.

8 Fixed Names
=============

These names are fixed, because the sign-off limits use them.

.. table:: Fixed names

   ===================  ==============================================================
   Item                 Names
   ===================  ==============================================================
   Level and top        cse
   Clocks               clk_core, clk_half, clk_quarter, clk_ring, clk_scan
   Modes                func, shift
   Port prefixes        sample\_, report\_, llr\_, ring\_, scan\_, clk\_, rst\_
   Testbench figure     FIGURE sustained_msps, the highest sample rate in Msps at the
                        888.9 ps period at which the workload runs with no dropped sample
   Sizing parameter     LANES, 64 in two groups of 32
   ===================  ==============================================================
