=========================================
Broadcast-Channel Unit Specification
=========================================

The broadcast-channel unit (``cse_pbch``, clk_half) takes the broadcast-channel resource elements of symbols 2, 1 and 3 of a block from the transform, decides the block index from the DMRS, equalizes both antennas, forms descrambled 8-bit LLRs and adds them into one of four combining slots of the LLR memory. It sends a closed slot to the LLR port (``cse_llr_port``, clk_core), which drives the pins. Sub-modules are the Gold sequence generator (``cse_pbch_gold``), the difference encoder (``cse_pbch_diff``) and the divider (``cse_pbch_divider``). The bit-accurate model is ``model/cse_model/pbch.py``, and every figure below is the one that it computes.

Subcarrier k (0 to 239) of the block is transform bin (k - 120) mod 256. A bin holds antenna 0 I and Q and antenna 1 I and Q as 16-bit two's complement values. The cell identity N_ID comes from the secondary detector, v = N_ID mod 4 is the DMRS offset, and i_SSB (0 to 7) is the block index (3GPP TS 38.211, sections 7.4.1.4 and 7.4.3.1).

1 Ports
=======

The unit has these ports besides clk (clk_half), reset (half_reset) and scan_en. A quarter pulse lasts one quarter period and changes only at a quarter edge. A half pulse lasts one half cycle. An input quarter pulse is taken at the half edge at which quarter_phase is high.

.. table:: Broadcast-channel unit ports

   =======================  ===  =====  =============================================================
   Port                     Dir  Width  Function
   =======================  ===  =====  =============================================================
   quarter_phase            in   1      high at a half edge that is also a quarter edge
   symbol_ready             in   1      half pulse, the transform holds block symbol symbol_number
   symbol_number            in   2      block symbol, 2, 1 or 3
   cell_valid               in   1      quarter pulse, cell_id is valid
   cell_id                  in   10     physical cell identity N_ID
   pbch_bin_read            out  1      transform read, one bin
   pbch_bin_index           out  8      bin of that read
   bin_data                 in   64     bin, taken at the third half edge after the read
   pbch_symbol_done         out  1      half pulse, the symbol is no longer needed
   pbch_done                out  1      half pulse, the block has been combined
   store_read               in   1      channel store read
   store_write              in   1      channel store write
   store_address            in   6      store word, LLR memory word 432 + store_address
   store_write_data         in   64     store write data
   store_read_data          out  64     store read data, one half cycle after store_read
   block_valid              out  1      quarter pulse with the block's index and measures
   block_index              out  3      decided i_SSB, held until the next block
   block_power              out  24     signal power measure (section 3.4)
   block_quality            out  24     signal-to-interference measure (section 3.4)
   combine_valid            in   1      quarter pulse, combine the block
   combine_slot             in   2      slot that takes the block
   combine_first            in   1      the block starts the slot
   combine_correct          in   1      correct the block to the reference frame
   combine_known            in   1      the frame number is known
   combine_reference_frame  in   10     frame number of the slot's first burst
   combine_frame            in   10     frame number of the block
   send_valid               in   1      quarter pulse, send slot send_slot
   send_slot                in   2      slot to send
   send_done                out  1      quarter pulse, the slot has left and is free
   llr_clear_done           out  1      level, the LLR slot words have been cleared
   llr_beat_valid           out  1      beat to the LLR port, held until taken
   llr_beat_data            out  128    beat, held with llr_beat_valid
   llr_beat_taken           in   1      half period pulse from the LLR port
   =======================  ===  =====  =============================================================

2 Block Sequence
================

The chain sequencer hands the symbols over in the order 2, 1, 3. Each step below starts on a half edge with symbol_ready high and the given symbol_number, and a symbol_ready with symbol_number 2 in an idle or waiting state always starts a new block, so that a chain that was dropped before symbol 3 leaves nothing behind.

.. table:: Steps of one block

   =====  ==============================  =========================================================  ====================
   Step   Starts on                       Work                                                       Ends with
   =====  ==============================  =========================================================  ====================
   1      symbol_ready, symbol 2          input shift from the 96 subcarriers, store them            pbch_symbol_done
   2      symbol_ready, symbol 1          block index decision, estimate, gain, equalize 2 and 1     pbch_symbol_done
   3      symbol_ready, symbol 3          block_valid at the next quarter edge                       (waits)
   4      combine_valid                   difference encoder, combine symbols 1 and 2, equalize 3    pbch_symbol_done
   5      (follows 4)                     combine symbol 3, update the slot header                   pbch_done
   =====  ==============================  =========================================================  ====================

The cell identity is taken from cell_valid, which the secondary detector raises before symbol 1 is handed over. block_valid is raised only after symbol 3 has arrived, because a chain that loses symbol 3 is dropped and must leave no measurement. A combine_valid that arrives before the unit waits for it is kept. A combine waits while the same slot is being sent, and a send waits while the same slot is being combined.

3 Arithmetic
============

3.1 Input Scaling and the Symbol 2 Store
----------------------------------------

Symbol 2 is read twice from the transform, at its 96 broadcast subcarriers (0 to 47 and 192 to 239). The first pass collects m, the OR over all four fields of every bin of x for x >= 0 and -x - 1 otherwise. The input shift is s = max(0, L - 6), with L the bit length of m, so that symbol 2 shifted right arithmetically by s lies in [-64, 63]. s is at most 10.

Every bin of symbols 1, 2 and 3 is then quantized to q(x) = clamp(x >> s, -128, 127) per field. Symbols 1 and 3 therefore keep one bit of headroom over symbol 2. The second pass writes the quantized symbol 2 to LLR memory words 432 to 479, two subcarriers a word.

.. table:: Symbol 2 store word 432 + e / 2, entry e (subcarrier e for e < 48, e + 144 otherwise)

   =============================  ================
   Bits (h = e mod 2)             Field
   =============================  ================
   32 h + 7 : 32 h                antenna 0 I
   32 h + 15 : 32 h + 8           antenna 0 Q
   32 h + 23 : 32 h + 16          antenna 1 I
   32 h + 31 : 32 h + 24          antenna 1 Q
   =============================  ================

3.2 DMRS Channel Values
-----------------------

DMRS element m (0 to 143) stands in symbol 1 for m = 0 to 59, symbol 2 for m = 60 to 83 and symbol 3 for m = 84 to 143, at subcarriers v + 4j of each run in increasing order (runs are 0 to 239 in symbols 1 and 3, and 0 to 47 and 192 to 239 in symbol 2). With c the Gold sequence of 3GPP TS 38.211, section 5.2.1, started with c_init = 2^11 (i_SSB + 1)(floor(N_ID / 4) + 1) + 2^6 (i_SSB + 1) + (N_ID mod 4), a = 1 - 2 c(2m) and b = 1 - 2 c(2m + 1), the channel value of each antenna is

- H_I = a q(Y_I) + b q(Y_Q) and H_Q = a q(Y_Q) - b q(Y_I),

which is Y conj(r) times 2^(1/2), exact in 10 bits.

3.3 Block Index Decision
------------------------

The decision uses the 84 DMRS of symbols 1 and 2. For each i_SSB from 0 to 7 the metric is

- D = sum over the three runs, over neighbours j - 1 and j in the run, and over both antennas of H_I(j) H_I(j - 1) + H_Q(j) H_Q(j - 1),

a differential correlation that a linear phase across the subcarriers (a timing error within the cyclic prefix) does not cancel. D is exact in 26 bits. The largest D wins, and the lowest i_SSB wins a tie.

Symbol 3 is not used, so that the unit can equalize symbols 2 and 1 before symbol 3 arrives and needs no memory for symbol 1. The decision therefore uses 84 of the 144 DMRS, which is 10 log10(144 / 84) = 2.3 dB less reference energy. The script tests/unit/pbch/detection.py (300 blocks a point, random cells, indices and frames, the two-tap Rayleigh channel of the unit test generator, each antenna at the given SNR per resource element) measured the miss rate of this decision, of the same metric over all 144 DMRS, and the raw bit error rate of the LLR signs.

.. table:: Block index miss rate and raw bit error rate (detection.py, seed 11)

   ==========  ===========  ============  ==============
   SNR (dB)    84 DMRS      144 DMRS      raw BER
   ==========  ===========  ============  ==============
   -12         0.607        0.483         0.481
   -10         0.450        0.360         0.462
   -8          0.287        0.177         0.425
   -6          0.147        0.060         0.385
   -4          0.040        0.010         0.324
   -2          0.023        0.003         0.265
   0           0.003        0.000         0.202
   5           0.000        0.000         0.066
   ==========  ===========  ============  ==============

The loss of the decision is 1.5 dB at a miss rate of 15% and about 2.5 dB at 1%, in line with the energy ratio. A block with a wrong index is descrambled with the wrong sequence and adds noise to its slot. The loss matters only at the SNR where single blocks cannot be decoded anyway and combining is needed.

3.4 Estimate, Power, Quality and Gain
-------------------------------------

With the decided i_SSB, a second pass over the same 84 DMRS forms, for every interior DMRS j of a run (both neighbours in the run, 78 of them) and both antennas,

- S = sum of H_I(j)^2 + H_Q(j)^2, exact in 25 bits,
- N = sum of E_I^2 + E_Q^2 with E = 2 H(j) - H(j - 1) - H(j + 1), exact in 29 bits.

For a channel that is linear over eight subcarriers, each term of N has six times the noise variance of H, so the signal-to-noise ratio per resource element and antenna is 6 S / N - 1. The measures and the LLR gain are:

- block_quality = min(2^24 - 1, max(0, Q - 16)) with Q = floor(96 S / N), the signal-to-noise ratio with four fractional bits (16 is 0 dB on a linear scale).
- block_power = min(2^24 - 1, max(0, 6 S - N) >> (20 - 2 s)). It is 1,872 / 2^20 times the mean signal power per resource element and antenna in squared transform units.
- G = floor(3744 x 2^24 / N), and the gain mantissa and shift g = G >> x and t = max(0, 24 - x) with x = max(0, bitlen(G) - 8).

The divisions are made by a restoring divider with 36 quotient bits, whose quotient for N = 0 is all ones.

3.5 Equalization and LLRs
-------------------------

Each run is taken in groups g = 0 to J, with J the run's DMRS count. Group g < J reads DMRS g and moves the channel pair (H_A, H_B) to (H_B, H(g)), or to (H(0), H(0)) for g = 0. Group J only moves H_A to H_B. The group's data subcarriers are v + 4g - 4 + w for w = 1, 2, 3 that lie in the run, and for each of them and each antenna

- H4 = (4 - w) H_A + w H_B, exact in 12 bits (four times the linear interpolation),
- z = sum over antennas of conj(H4) q(Y), so z_I = sum (H4_I Y_I + H4_Q Y_Q) and z_Q = sum (H4_I Y_Q - H4_Q Y_I), exact in 21 bits.

Subcarriers below the first and above the last DMRS take the nearest DMRS value. The LLR of each component is

- L = clamp((z g + 2^(t - 1)) >> t, -127, 127), with no rounding term for t = 0.

Because G / 2^24 = 3744 / N and N / 936 estimates the noise variance of a channel value, L is the LLR 2^(3/2) Re(sum h* y) / sigma^2 of the bit in units of 1/4 before saturation. The I component gives bit 2i and the Q component bit 2i + 1 of data element i (3GPP TS 38.211, section 5.1.3), and the elements follow the mapping order of section 7.4.3.1.3, so symbol 1 gives LLRs 0 to 359, symbol 2 LLRs 360 to 503 and symbol 3 LLRs 504 to 863. A positive LLR favours bit 0.

3.6 Descrambling
----------------

LLR i is negated when c(i + 864 i_SSB) is 1, with c the Gold sequence started with c_init = N_ID (3GPP TS 38.211, section 7.3.3.1, L_max = 8). After descrambling, LLR i is a soft value of bit i of the rate-matched codeword, and blocks of one burst with different indices add coherently.

3.7 Channel Estimate
--------------------

The channel of a data subcarrier is interpolated between two unsmoothed DMRS values, so the noise variance of its estimate is 5/8 (w = 1 or 3) or 1/2 (w = 2) of that of the subcarrier. With a known channel replaced by this estimate, the SNR of conj(H) Y becomes SNR x SNR_H / (1 + SNR + SNR_H), with SNR_H = 1.6 SNR or 2 SNR, which is a loss of about 3.5 dB at 0 dB and 1 dB at 10 dB (derived, not measured). The raw bit error rates of section 3.3 include it. It was accepted because the decision and the combining, not the single block, set the sensitivity, and smoothing would need a further DMRS of look-ahead in every pass.

4 Combining
===========

4.1 Combine Request
-------------------

A combine_valid after block_valid names the slot. The block's LLR L_i is first corrected to L'_i = (1 - 2 d_i) L_i when combine_correct is set, with d the codeword difference between combine_reference_frame and combine_frame (section 4.2), and L'_i = L_i otherwise. The slot value then becomes L'_i when combine_first is set and clamp(old_i + L'_i, -127, 127) otherwise.

4.2 Difference Encoder
----------------------

For one cell the transport chain of the broadcast channel (3GPP TS 38.212, sections 7.1.1 to 7.1.5) is linear over GF(2) except for the payload scrambling of section 7.1.2, whose segment is selected by bits 2 and 1 of the frame number. The difference of the codewords of frames f_a and f_b with one MIB is therefore d = E(delta), with

- delta the 32 interleaved payload bits, holding (f_a xor f_b) at the frame-number positions of section 7.1.1 (bits 9 to 0 of the frame number at positions 16, 23, 18, 17, 8, 30, 10, 6, 24, 7) and, at the 29 scrambled positions (all but 0, 6 and 24, in increasing order), the xor of segments s_a = (f_a >> 1) mod 4 and s_b of c(29 s + j), c_init = N_ID,
- E the CRC24C of section 5.1 appended, the input interleaver of section 5.3.1.1 for K = 56, the 56 information positions of N = 512, the polar transform, the sub-block interleaver and repetition to 864 bits (section 5.4.1).

The encoder forms delta in 116 half cycles from the Gold generator, and the CRC in 32 more. d is then produced eight bits at a time for LLR word w: bit t is the xor over the information positions j that contain i = P(w mod 64 >> 1) 16 + 8 (w mod 2) + t bitwise (i and not j = 0) of u_j, which is the polar transform entry for sub-block interleaver pattern P. A difference that left out the scrambling segments would get 436 of 864 signs wrong between frames 0 and 2 of cell 17, and 466 between frames 0 and 4, against the reference transmit chain (tests/unit/pbch/run.py).

4.3 Slot Header
---------------

The unit keeps these fields for each slot and sends them in the header beat (Cell Search Engine Interface, section 5). The header is cleared when the slot has been sent.

.. table:: Slot header fields

   ===========  ======  ================================================================
   Field        Width   Update on a combine
   ===========  ======  ================================================================
   cell         10      N_ID of the block, on combine_first
   frame        10      combine_frame if combine_known, else 0, on combine_first
   known        1       combine_known, on combine_first
   bursts       4       1 on combine_first, plus 1 (up to 15) when combine_known and
                        combine_frame differs from the slot's last frame
   blocks       8       1 on combine_first, plus 1 up to 255 otherwise
   last frame   10      combine_frame (kept for the burst count, not sent)
   ===========  ======  ================================================================

Header bit 20 is sent as the known field, so it is set for a slot that combines across bursts when the frame number is known, including a slot that has so far seen one burst.

5 Sending and the LLR Port
==========================

send_valid starts the output of a slot: the header beat and then beats 1 to 54, beat b holding LLR words 2(b - 1) in bits 63:0 and 2b - 1 in bits 127:64. Each beat is read from the memory into llr_beat_data, and llr_beat_valid rises. The LLR port takes a beat at a core edge that ends a half period (half_phase high) when llr_beat_valid is high, its buffer has a free entry, engine_ready is high and it did not take a beat in the previous half period. It then raises llr_beat_taken for exactly one half period, and the unit lowers llr_beat_valid or offers the next beat at the next half edge. After the last beat has been taken the slot header is cleared and send_done rises at the next quarter edge.

The LLR port (``cse_llr_port``, clk_core, core_reset) has these ports besides clk, reset and scan_en.

.. table:: LLR port ports

   ===============  ===  =====  =============================================================
   Port             Dir  Width  Function
   ===============  ===  =====  =============================================================
   half_phase       in   1      high in the core cycle that ends on a half edge
   engine_ready     in   1      readiness level, beats are taken only while it is high
   llr_beat_valid   in   1      beat offered by the broadcast-channel unit
   llr_beat_data    in   128    the beat
   llr_beat_taken   out  1      high for one half period after a beat has been taken
   llr_data         out  128    pin, from the output entry register
   llr_valid        out  1      pin, from the output entry register
   llr_ready        in   1      pin, into the llr_valid register alone
   ===============  ===  =====  =============================================================

The port is a two-entry buffer. A beat moves from the spare entry to the output entry only in a cycle in which the output entry is empty, so llr_ready goes into the llr_valid register alone and not into the 128 data registers, and a beat leaves in the order in which it was taken. Each transfer at the pins is followed by one cycle without valid, which is shorter than the half period between takes. llr_valid is low after a core reset and stays low while engine_ready is low, since no beat is taken then. The data registers are clocked through a clock gate that is enabled while a beat is offered or held.

6 LLR Memory
============

The memory is two fakeram_256x64 macros (``cse_sram_256x64``), words 0 to 255 in the first and 256 to 511 in the second, accessed at one word per half cycle in total.

.. table:: LLR memory map

   ==========  =============================================================================
   Words       Contents
   ==========  =============================================================================
   0 - 431     slot s (0 to 3) in words 108 s to 108 s + 107, LLR i of the slot in word
               108 s + i / 8, bits 8 (i mod 8) + 7 : 8 (i mod 8)
   432 - 495   channel store of the secondary detector, while it uses it
   432 - 479   symbol 2 store (section 3.1), from step 1 to the equalization of symbol 2
   448 - 510   block LLR words: word 448 + w for LLR word w = 0 to 62 (symbols 1 and 2) until
               they are combined, then word 448 + w - 63 for w = 63 to 107 (symbol 3)
   511         unused
   ==========  =============================================================================

Words 432 to 511 are shared in time. The secondary detector has finished with the channel store before symbol 2 is handed over, and it writes the store again only for the next candidate, after pbch_done.

7 Shared Access
===============

Requests for the memory meet in the same half cycle. The table gives the order, in line with the Cell Search Engine Interface, section 9.

.. table:: LLR memory access order

   ========  ======================  ==================================================================
   Priority  Requester               Outcome
   ========  ======================  ==================================================================
   1         clear after reset       takes every cycle until words 0 to 431 are zero
   2         channel store           served in the half cycle in which it is asserted, with no grant
   3         block processing        stores, reads and writes of the passes and of combining, on a
                                     fixed schedule that never needs two accesses in one cycle
   4         slot output             reads in the remaining cycles, one word at a time
   ========  ======================  ==================================================================

A store access during the clear or during block processing is not expected by the sequencing. The RTL asserts that neither happens, since the lower-priority access would be lost.

8 Pipeline and Latency
======================

The passes over the transform and the symbol 2 store run in slots of eight half cycles. A slot issues one read in its first cycle (phase 0), and the bin is taken at the end of phase 2 from the transform or of phase 1 from the memory. The next slot processes it: the channel values are registered at the slot boundary, phase 0 forms the interpolation or the second difference, phases 1 to 4 each hold two 12 x 12 multiplications with the accumulation one phase later, the LLR gain multiplication of z_I is in phase 4 and that of z_Q in phase 6, each finished (rounding, shift, saturation, descrambling) in the next phase. The LLR pair is packed in phase 0 of the following slot, and a full word is written in its phase 4. Every register-to-register path therefore holds one multiplication or one addition. The combining runs in word slots of four half cycles: block word read, slot word read, write of the previous word's result, and a cycle left for the output.

The unit test (tests/unit/pbch, run.py) measured these times, in half cycles, over its eighteen blocks, which take every i_SSB from 0 to 7, and six sends. The test checks the two times that the chain's end depends on against their worst cases.

.. table:: Measured latencies

   =============================================  ====================================================
   Interval                                       Half cycles
   =============================================  ====================================================
   symbol_ready (2) to pbch_symbol_done           1,577
   symbol_ready (1) to pbch_symbol_done           10,266 + 108 i_SSB, 10,266 - 11,022
   combine_valid to pbch_done                     2,555 + 54 i_SSB, plus 252 with combine_correct,
                                                  2,555 - 3,185
   send_valid to send_done (pins ready 75%)       276
   =============================================  ====================================================

The symbol 1 step is dominated by the eight decision passes (84 slots and a Gold start of 100 half cycles each) and by the Gold starts of the descrambling sequence, which skip 1,600 + 864 i_SSB positions (360 more for symbol 2) at 16 positions per half cycle. Nothing in the passes depends on the data. Combining takes 54 half cycles more for each unit of i_SSB as well, and the difference encoder adds 252 when combine_correct is set. The symbol 1 step ends by c + 844.0 at 7.68 Msps, later than the write of symbol 3 at c + 822, so the chain's symbol 3 load waits for it. From symbol_ready with symbol 3 to pbch_done the unit takes at most 3,190 half cycles plus the scheduler's time to answer block_valid (Chain Unit Specification, section 5.3).

9 Reset
=======

A half reset returns the unit to the clear. Every register except the memory contents is reset: the slot headers are zero, no pass runs, the outputs are low and llr_clear_done is low. The unit then writes zero to words 0 to 431 in 432 half cycles and raises llr_clear_done at the next quarter edge. No other access reaches the memory before, and the block processing does not start before the clear has ended. The LLR port is reset by the core reset, which is released together with the half reset, and takes no beat while engine_ready is low.

10 Design-Review Findings
=========================

The unit answers these findings of the design review.

.. table:: Findings answered by the unit

   =======  ============================================  ====================================
   Finding  Answer                                        Test
   =======  ============================================  ====================================
   R4       LLRs are descrambled by N_ID and i_SSB        unit test: blocks with different
            before combining, and a later burst is        indices and frames against the
            corrected by the codeword difference of its   model, difference encoder against
            frame number (section 4), which includes the  the reference chain
            payload scrambling segments
   R6       words 0 to 431 are cleared after every reset  unit test: the memory reads zero
            before any other access, and llr_clear_done   after the first clear and after a
            holds engine_ready low until then             reset in mid-block
   R13      the channel store keeps words 432 to 495,     top-level secondary-detection case
            and the unit uses them only between symbol 2  (not in this unit's test)
            and pbch_done
   =======  ============================================  ====================================

11 Sizes and Margins
====================

The block LLR words of symbols 1 and 2 take 63 words and the symbol 2 store 48 words. Both fit in the 80 words 432 to 511 only because symbol 2 is equalized first, so that its store (432 to 479) has been read before the LLR words of symbol 1 overwrite 448 to 479. Keeping symbol 1 until symbol 3 arrives would need 48 + 120 words and is not possible, which fixes the order of section 2. Symbol 3 is equalized only after its slot is known and after the first 63 words have been combined, so its 45 words reuse 448 to 492.

The arithmetic is exact up to the LLR gain. The widest values are the noise sum N (29 bits) and the divider's numerator 3744 x 2^24 (36 bits). The input shift leaves q(Y) of symbols 1 and 3 one bit of headroom, and clipping there only happens when a bin of symbol 1 or 3 is twice the largest of symbol 2.

The plan gives the unit 8,000 cells including the difference encoder. A synthesis of cse_pbch alone with the project's synthesis script and a single 1,777.8 ps clock gave 10,301 cells, 1,739 of them registers, and met the period by 34 ps in its layout estimate. Its longest path ran from the slot phase counter through the multiplier operand selection and a 12 x 12 multiplier into its product register. The slot phase and the pass kind are therefore also held decoded in registers (phase_step, phase_early and the pass flags), so that the operand selection, the accumulator enables and the LLR multiplier select start at a register. The LLR finish shifts before it rounds, which gives the same result without a carry through 30 bits ahead of the shifter, and the Gold generators form their next state apart from the reset. In a synthesis of the whole block by make synth the unit has 10,495 cells, 1,751 of them registers. The registers and their enable and reset logic are about two thirds of the cells. The LLR port alone gave 794 cells, 260 of them registers, and met the core period by 62 ps in the same estimate. In the unit, the largest register groups are the beat register (128), the slot headers (172), the combining words (192), the channel values and their window (120) and the packer (64). The datapath has two 12 x 12 multipliers and one 21 x 8 multiplier, and the difference encoder needs only its 56-bit difference, a CRC register and a masked xor per LLR of a word, because the polar transform of a single word of eight LLRs has a closed form.
