==============================
Chain Unit Specification
==============================

The chain takes one admitted candidate at a time through offset estimation, four transforms and the secondary search. It has three modules on clk_half: the estimator and chain sequencer (``cse_estimator``), the transform (``cse_transform``, with its twiddle table ``cse_twiddle``) and the secondary detector (``cse_sss``). The broadcast-channel unit reads the same transform results and is specified in its own document. The bit-accurate models are ``model/cse_model/estimator.py``, ``transform.py`` and ``sss.py``, and every figure below is the one that they compute.

Samples carry both antennas as 16-bit two's complement I and Q, in the layout of the sample word (Cell Search Engine Interface, section 3). Sample indices are modulo 4096. One sample period is 146.5 core cycles, or 73.2 half cycles.

1 Operation
===========

A candidate is admitted by the scheduler with its end sample c and its hypothesis h = 5 N_ID2 + f. The estimator lanes of the array correlate the candidate's window, and the estimator takes the fractional offset from the angle between the two half-window correlations. The chain then loads the useful parts of the block symbols in the order 0, 2, 1, 3, derotates each sample by the total offset and transforms it. The primary symbol gives the channel estimate, which is kept in the channel store. The secondary symbol is combined coherently with that estimate and searched among the 336 secondary sequences of N_ID2 = h / 5. The broadcast-channel unit takes symbols 2, 1 and 3 from the transform.

The useful part of symbol l (0 to 3) starts at sample c - 255 + 274 l. Its subcarrier k (0 to 239) is transform bin (k - 120) mod 256, so the 127 subcarriers 56 to 182 of the primary and secondary sequences are bins 192 to 255 and 0 to 62 (element n of a sequence is bin (n - 64) mod 256).

2 Estimator and Sequencer
=========================

2.1 Ports
---------

The estimator has these ports besides clk, reset and scan_en. Pulses named as quarter pulses last one quarter period and change only at quarter edges. Pulses named as half pulses last one half cycle.

.. table:: Estimator ports

   ==================  ===  =====  ==========================================================
   Port                Dir  Width  Function
   ==================  ===  =====  ==========================================================
   quarter_phase       in   1      high at a half edge that is also a quarter edge
   admit_valid         in   1      quarter pulse from the scheduler
   admit_end_index     in   12     end sample c of the admitted candidate
   admit_hypothesis    in   4      hypothesis h (0 to 14)
   partial_valid       in   1      partial correlations ready, held until the next admission
   partial_data        in   192    eight 24-bit partial correlations (section 2.3)
   load_request        out  1      level, held until the 256th sample or load_overwritten
   load_first_index    out  12     first sample of the requested symbol, held with the request
   load_valid          in   1      one load sample in this half cycle
   load_data           in   64     load sample
   load_overwritten    in   1      the requested symbol has lost a sample
   derotated_valid     out  1      one derotated sample in this half cycle
   derotated_first     out  1      with derotated_valid, the first sample of a symbol
   derotated_data      out  64     derotated sample, sample layout
   transform_done      in   1      half pulse, the transform holds the symbol's bins
   symbol_ready        out  1      half pulse to the broadcast-channel unit
   symbol_number       out  2      block symbol in the transform, held between pulses
   sss_start           out  1      half pulse to the secondary detector
   sss_symbol_done     in   1      half pulse, the secondary detector has read the symbol
   sss_done            in   1      half pulse, the secondary search has ended
   pbch_symbol_done    in   1      half pulse, the broadcast-channel unit has read the symbol
   pbch_done           in   1      half pulse, the broadcast-channel unit has ended the block
   cell_offset         out  12     fractional offset, signed, 2048 = 30 kHz, quarter domain
   chain_busy          out  1      level, quarter domain
   chain_done          out  1      quarter pulse, the chain has ended normally
   chain_dropped       out  1      quarter pulse, the chain has ended on load_overwritten
   ==================  ===  =====  ==========================================================

2.2 Admission
-------------

An admission is taken at a quarter edge at which admit_valid is high, and only while the chain is idle. admit_end_index and admit_hypothesis are captured, and chain_busy rises at the same edge. The estimator then waits for a rising edge of partial_valid. A rising edge is required because partial_valid of the previous candidate can still be high for a few cycles after the admission.

2.3 Fractional Offset
---------------------

The partial correlations are taken from the candidate's window with the hypothesis's replica, which already contains the coarse offset. partial_data holds eight signed 24-bit fields, ant0 first I in bits 23:0, then ant0 first Q, ant0 second I, ant0 second Q, ant1 first I, ant1 first Q, ant1 second I and ant1 second Q. First is taps 0 to 127 and second is taps 128 to 255.

The angle is taken in these steps.

1. A common shift s1 brings every field into 12 bits. With m the OR of the ones' complement magnitudes of the fields (v for v >= 0, -v - 1 otherwise) and L the bit length of m, s1 = max(0, L - 11). Every field is shifted right arithmetically by s1, so that it lies in [-2048, 2047].
2. The product P = sum over antennas of second x conj(first) is formed from the shifted fields with one 12 x 12 multiplier in eight half cycles. Re P = sum (SI FI + SQ FQ) and Im P = sum (SQ FI - SI FQ), each exact in 26 bits.
3. A second shift s2 = max(0, L2 - 15), with L2 the bit length of the OR of the ones' complement magnitudes of Re P and Im P, gives the 16-bit vector (X, Y) = (Re P >> s2, Im P >> s2).
4. The CORDIC of section 2.4, in vectoring mode, gives the angle a of (X, Y) with a full turn of 2^19.
5. cell_offset = wrap12(((a + 64) >> 7) - B(h)), so 2048 is pi and stands for 30 kHz.

B(h) is the angle that the sign-quantized replica adds by itself. A half-window sum of the exact waveform times the conjugate of its sign-quantized replica is not real, and the angle between the two halves at zero offset is up to 158 units (2.3 kHz) for hypothesis 13. Left in, this error turns symbol 2 by up to 64 degrees against the channel estimate of symbol 0. B(h) is computed by ``estimator.replica_bias`` from the replica that the model gives the host (``replicas.replica_signs``: the primary sequence on bins (k - 120) mod 256, a 256-point inverse transform, the coarse offset with phase zero at tap 0, and the sign of I and Q with 1 for negative). The table holds only for replicas made that way.

.. table:: Replica bias B(h) in offset units

   ===  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
   h    0     1     2     3     4     5     6     7     8     9     10    11    12    13    14
   B    76    -55   83    29    -7    -39   -4    34    -57   58    -34   21    -102  -158  -43
   ===  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

With the table, the offset error of a block at 40 dB and at offsets up to 6 kHz from its hypothesis stays within 160 Hz in the model, against 2.5 kHz without it.

2.4 CORDIC
----------

One CORDIC pipeline serves both the vectoring of the offset and the derotation of the samples. It has two data lanes, one per antenna, of 19 bits each, and one 19-bit angle lane z with a full turn of 2^19. The inputs are 16-bit values with one guard bit appended (x 2).

The pre-rotation stage turns the data by a multiple of a quarter turn. In rotation mode the angle a = -phase is split into a quadrant q = ((a + 2^16) >> 17) mod 4 and a residual z = a - q 2^17 in [-2^16, 2^16), and the data is multiplied by j^q. In vectoring mode the data is negated when X < 0, with z = -2^18 (a half turn), and z = 0 otherwise.

Iterations i = 0 to 10 follow. In rotation mode d = +1 when z >= 0 and -1 otherwise, and in vectoring mode d = +1 when Y < 0 and -1 otherwise. Then x' = x - d (y >> i), y' = y + d (x >> i) and z' = z - d A(i), with arithmetic shifts and z wrapping in 19 bits. A(i) = round(atan(2^-i) 2^18 / pi) is 65536, 38688, 20442, 10377, 5208, 2607, 1304, 652, 326, 163 and 81. The gain of the eleven iterations is G = 1.64676, and the residual angle after them is at most atan(2^-10), or 0.056 degrees.

One iteration is done in each half cycle, so the pipeline is an input register, the pre-rotation register, eleven iteration registers and an output register. Two iterations in one half cycle would chain the second direction on the first 19-bit sum and do not fit the half period at the slow corner. derotated_valid rises at the thirteenth half edge after the edge that takes a load sample. The pipeline registers are behind a clock gate that is open only during the offset angle, the loads and fifteen half cycles after each load. The output is sat16((x + 2) >> 2) for I and Q, that is the rotated sample scaled by G / 2 = 0.823. A sample saturates only when its magnitude exceeds 39,795, which needs both components near full scale.

2.5 Derotation
--------------

The frequency word is F = (f - 2) 1024 + cell_offset, with f = h mod 5, in units of 2 pi / 2^19 per sample, so that 1024 stands for 15 kHz. The phase of the first useful sample of symbol l is 274 F l mod 2^19, and the phase advances by F for every later sample. Sample n of symbol l is therefore turned by -F (274 l + n) with the phase reference on the first useful sample of symbol 0, which keeps the phase continuous over the cyclic prefixes and over the symbol order 0, 2, 1, 3.

2.6 Sequencing
--------------

The sequencer runs these steps for one candidate. transform_done, sss_symbol_done and pbch_symbol_done answer a request of the sequencer and are taken only while it waits for them. sss_done and pbch_done are kept in flags from the admission on, so that they may also come before the sequencer waits for them.

.. table:: Chain steps

   ====  =============================================  ==============================================
   Step  Action                                         Ends on
   ====  =============================================  ==============================================
   1     wait for the partial correlations              rising edge of partial_valid
   2     offset angle (section 2.3)                     30 half cycles, then the first load_request
   3     load symbol 0, derotate, stream                256th load sample, or load_overwritten
   4     wait for the transform                         transform_done
   5     sss_start with symbol_number 0                 sss_symbol_done
   6     load symbol 2                                  256th sample, or load_overwritten
   7     wait for the transform                         transform_done
   8     sss_start with symbol_number 2                 sss_symbol_done
   9     symbol_ready with symbol_number 2              pbch_symbol_done, then sss_done
   10    load symbol 1, transform                       transform_done
   11    symbol_ready with symbol_number 1              pbch_symbol_done
   12    load symbol 3, transform                       transform_done
   13    symbol_ready with symbol_number 3              pbch_symbol_done, then pbch_done
   14    end                                            next quarter edge
   ====  =============================================  ==============================================

A load holds load_request high with load_first_index = c - 255 + 274 l (mod 4096) and takes 256 samples from load_valid, which may leave gaps between samples. load_request falls at the half edge that takes the 256th sample, or at the one that takes load_overwritten. The load engine waits until the symbol has been written, so steps 6 and 12 wait for the samples of symbols 2 and 3.

At step 14 chain_done rises at the next quarter edge and chain_busy falls at the same edge. chain_done falls at the following quarter edge. When load_overwritten arrives in any load, the chain ends in the same way with chain_dropped in place of chain_done. cell_offset is written at the first quarter edge after step 2 and holds until the next candidate's offset.

The samples of a load that ended on load_overwritten that are already in the pipeline still reach the transform. The next load's first sample carries derotated_first, and the transform starts its load count again on it, so the partial symbol is dropped.

The broadcast-channel unit is not told of a dropped chain. It must treat symbol_ready with symbol_number 2 as the start of a new block and drop any block in progress.

2.7 Reset
---------

A half reset returns the sequencer to idle, with load_request, chain_busy, chain_done, chain_dropped, sss_start, symbol_ready and derotated_valid low, cell_offset zero and the CORDIC pipeline empty. A load in progress is abandoned. The sample buffer's load engine is reset by the same core reset.

3 Transform
===========

3.1 Ports
---------

The transform has these ports besides clk, reset and scan_en.

.. table:: Transform ports

   ===============  ===  =====  ============================================================
   Port             Dir  Width  Function
   ===============  ===  =====  ============================================================
   derotated_valid  in   1      one input sample in this half cycle
   derotated_first  in   1      the sample is input sample 0 of a symbol
   derotated_data   in   64     input sample, natural order
   transform_done   out  1      half pulse, the bins are ready
   sss_bin_read     in   1      bin read of the secondary detector
   sss_bin_index    in   8      bin index of that read
   pbch_bin_read    in   1      bin read of the broadcast-channel unit
   pbch_bin_index   in   8      bin index of that read
   bin_data         out  64     bin of both antennas, sample layout
   ===============  ===  =====  ============================================================

3.2 Memory
----------

The symbol is kept in place in two fakeram7_128x64 banks. One word holds one bin of both antennas at 16-bit I and Q, in the sample layout. Index i (0 to 255) is kept in bank parity(i), the XOR of its eight bits, at address i >> 1. The two operands of a radix-2 butterfly differ in exactly one index bit, so they are always in different banks. Two indices with the same address differ only in bit 0 and so also lie in different banks.

3.3 Arithmetic
--------------

The transform is a decimation-in-time radix-2 transform. Input sample n is written to index bitrev8(n), and the result bin k stands at index k. Stage s (1 to 8) has span m = 2^(s-1). Its butterfly p (0 to 127) takes the operands at t = ((p >> (s-1)) << s) + (p mod m) and b = t + m, with the twiddle index w = (p mod m) << (8 - s).

The twiddle W = C - jS, with C = round(16384 cos(2 pi w / 256)) and S = round(16384 sin(2 pi w / 256)), is a 16-bit Q1.14 table of 128 entries. ``rtl/cse_twiddle.v`` is generated from it by ``python3 -m cse_model.transform --twiddle-rtl``. For each antenna

- P = W b, with Re P = bI C + bQ S and Im P = bQ C - bI S, exact,
- t' = (t 2^14 + P + 2^(13+r)) >> (14 + r) and b' = (t 2^14 - P + 2^(13+r)) >> (14 + r), per component,

where r = 2 in stage 1 and r = 1 in the others. Bin k of the result is the DFT bin k of the input divided by 512.

The scaling needs no saturation. The inputs have 16-bit components and so a magnitude of at most 2^15 sqrt 2. Stage 1 has only W = 1 and halves the sum twice, so its outputs have a magnitude of at most 2^15 / sqrt 2 = 23,170. A later butterfly returns at most half the sum of the magnitudes of its operands, so no magnitude grows beyond 23,170 plus the rounding, and every component stays well inside 16 bits. The largest component is therefore at most 23,171 against the limit of 32,767. An RTL assertion checks every butterfly result against the 16-bit range. Against a floating-point transform divided by 512, the model's output error is 0.43 LSB rms per component and at most 2.75 LSB, on 40 random symbols of components within 20,000.

3.4 Schedule
------------

A load writes the 256 input samples, one per derotated_valid, to their bit-reversed indices. The stages then follow. Every bank input is a register, so an access is set up in one half cycle and made at the edge that ends the next. For butterfly p of a stage the read of both operands is set up in cycle 2p, the banks read at the end of cycle 2p + 1 and the data is registered at the end of cycle 2p + 2. The four multipliers form the twiddle products of antenna 0 in cycle 2p + 3 and of antenna 1 in cycle 2p + 4. Each multiplier has its own operand registers, loaded in the cycle before, and its product is registered alone, so that the sum of the two products of a real or imaginary part is formed in the butterfly's adder. The write of both results is set up in cycle 2p + 5 and made at the end of cycle 2p + 6. Reads are therefore made at the ends of odd cycles and writes at the ends of even cycles, and the banks never see both in one cycle. The next stage starts after the last write of the previous one, so a stage takes 260 half cycles and the eight stages 2,080. Stage 1 starts in the half cycle after the 256th input sample, and transform_done is high in the 2,081st half cycle after it, while the last write is made. The butterfly registers are behind a clock gate that is open only during the stages.

3.5 Readout
-----------

A reader drives sss_bin_read or pbch_bin_read high with the bin index for one half cycle from a register. Only one reader reads at a time, which the sequencing ensures. The request addresses the bank directly, so the bank is read at the half edge that ends the request's half cycle, and its data is registered into bin_data at the next edge. A reader whose request register rises at edge e therefore takes the bin at edge e + 3. bin_data holds it until the next read's data replaces it. Reads can be issued in every half cycle. Reads during a stage are ignored, and reads during a load return no defined data. A derotated sample during a stage, two readers at once and a read in a half cycle with a load write are faults that RTL assertions report.

3.6 Reset
---------

A half reset ends any load or stage and leaves the transform idle. The banks keep their contents, which are not defined after a reset. The bins of the last completed symbol stay readable until the next load starts.

4 Secondary Detector
====================

4.1 Ports
---------

The secondary detector has these ports besides clk, reset and scan_en.

.. table:: Secondary detector ports

   ================  ===  =====  ============================================================
   Port              Dir  Width  Function
   ================  ===  =====  ============================================================
   quarter_phase     in   1      high at a half edge that is also a quarter edge
   admit_valid       in   1      quarter pulse, captures N_ID2
   admit_hypothesis  in   4      hypothesis h, N_ID2 = h / 5
   sss_start         in   1      half pulse, the transform holds symbol symbol_number
   symbol_number     in   2      0 for the channel estimate, 2 for the search
   sss_bin_read      out  1      transform bin read
   sss_bin_index     out  8      bin index
   bin_data          in   64     bin, taken three half edges after the read register rises
   store_read        out  1      channel store read
   store_write       out  1      channel store write
   store_address     out  6      store word (LLR memory word 432 + address)
   store_write_data  out  64     store word written
   store_read_data   in   64     store word, one half cycle after store_read
   sss_symbol_done   out  1      half pulse, the symbol has been read
   sss_done          out  1      half pulse, the search has ended
   cell_valid        out  1      quarter pulse with the result
   cell_id           out  10     3 N_ID1 + N_ID2, held
   cell_metric       out  16     best correlation, held
   ================  ===  =====  ============================================================

4.2 Sequences
-------------

The primary sequence is d_PSS(n) = 1 - 2 x((n + 43 N_ID2) mod 127) with x(i + 7) = x(i + 4) XOR x(i) and x(0..6) = 0, 1, 1, 0, 1, 1, 1 (3GPP TS 38.211, section 7.4.2.2). The secondary sequence is d_SSS(n) = (1 - 2 x0((n + m0) mod 127)) (1 - 2 x1((n + m1) mod 127)) with m0 = 15 floor(N_ID1 / 112) + 5 N_ID2 and m1 = N_ID1 mod 112, x0(i + 7) = x0(i + 4) XOR x0(i), x1(i + 7) = x1(i + 1) XOR x1(i) and x0(0..6) = x1(0..6) = 1, 0, 0, 0, 0, 0, 0 (section 7.4.2.3).

The sequences are made by shift registers. Each register holds a window of consecutive elements, with bit k the element at offset k, and takes the next element from the recurrence in every step. The start windows come from small tables: three for the primary sequence, nine for x0 (one for each m0) and fourteen for x1 (m1 = 0, 8, ..., 104). The x1 register is eight elements wide, so that one step gives the x1 elements of eight consecutive N_ID1.

4.3 Quantization Shift
----------------------

Each symbol is read twice. The first pass ORs the ones' complement magnitudes of the 508 components of the 127 sequence bins of both antennas, and its bit length L gives the shift s = max(0, L - 7). The second pass quantizes every component v to q(v) = clamp((v + r) >> s, -127, 127), with r = 2^(s-1) for s > 0 and r = 0 otherwise. The shift adapts the 8-bit values to the level of the block, so that a weak block keeps the same resolution as a strong one.

4.4 Channel Store
-----------------

After sss_start with symbol_number 0, the channel estimate H(n) = d_PSS(n) q(Y0(n)) is formed for n = 0 to 126 on both antennas, with Y0(n) the primary symbol's bin of element n. It is written to the channel store, LLR memory words 432 to 495 in the broadcast-channel unit, in 64 writes. Store word w holds four 16-bit entries.

.. table:: Channel store word w

   =======  ==============================
   Bits     Entry
   =======  ==============================
   15:0     element 2w, antenna 0
   31:16    element 2w, antenna 1
   47:32    element 2w + 1, antenna 0
   63:48    element 2w + 1, antenna 1
   =======  ==============================

Each entry holds I in bits 7:0 and Q in bits 15:8. Element 127 does not exist and its entries are zero. sss_symbol_done follows the last write.

4.5 Coherent Combining
----------------------

After sss_start with symbol_number 2, the second pass reads the store word of every pair of elements and forms z(n) = sum over antennas of (HI q(YI) + HQ q(YQ)), which is Re(sum conj(H) Y) at 18 bits, with four 8 x 8 multipliers. The kept value is zk(n) = clamp((z(n) + 64) >> 7, -127, 127). The 127 kept values fill a shift register of 127 x 8 bits behind its own clock gate, which shifts only when a value enters or the search steps. sss_symbol_done follows the last element, and the search starts at once.

The kept values stay in the detector because the broadcast-channel unit reads symbol 2 and uses the LLR memory while the search runs. The channel store is therefore accessed only between sss_start and sss_symbol_done, while the broadcast-channel unit has no processing access of its own.

4.6 Search
----------

The search takes N_ID1 eight at a time, 8p to 8p + 7 for p = 0 to 41. The eight have the same m0 and consecutive m1. A pass steps n from 0 to 126 and adds d_SSS(n) zk(n) to eight 16-bit accumulators. The shift register of kept values turns once in a pass. The eight sums are then compared with the best so far in eight half cycles, one per cycle, and a sum replaces the best only when it is larger, so that the lowest N_ID1 wins a tie. A pass takes 135 half cycles, so the 42 passes take 5,670, and the search ends 5,674 half cycles after sss_symbol_done.

After the last pass, cell_valid rises at the next quarter edge with cell_id = 3 N_ID1 + N_ID2 and cell_metric = max(best, 0), and sss_done is a half pulse at the same edge. cell_valid falls at the following quarter edge. A sum lies within 127 x 127 = 16,129 in magnitude, so the metric needs no saturation.

4.7 Timing of the Accesses
--------------------------

The channel store is served before every other LLR memory access, so a store write is taken in the half cycle in which store_write is high, and store_read_data holds the word of a store read in the half cycle after the one in which store_read is high. The secondary detector makes one transform read in each half cycle of a pass and one store read for every second element, timed so that the word arrives with the first bin of its pair. Store reads and writes never fall in one half cycle.

.. table:: Secondary detector cycle counts, from sss_start or sss_symbol_done

   =======================================  ============
   Step                                     Half cycles
   =======================================  ============
   symbol 0, both passes and store writes   261
   symbol 2, both passes and combining      262
   search, 42 passes and the result         5,674
   =======================================  ============

4.8 Reset and Admission
-----------------------

A half reset returns the detector to idle with cell_valid, sss_done and sss_symbol_done low and cell_id and cell_metric zero. An admission captures N_ID2 at its quarter edge. The sequencing admits only while the detector is idle, and sss_start in any other state is a fault that an RTL assertion reports.

5 Timeline
==========

5.1 Chain Steps
---------------

The timeline counts in sample periods of 73.24 half cycles, from the write of the candidate's end sample c. The estimator lanes start on the next window of their group whose end differs from c by 2 modulo 4, at most four sample periods after the admission, and take 256 core cycles, or 1.75 sample periods. The load engine's start on a symbol that is already written is taken as 10 half cycles. The other figures are the unit test's.

.. table:: Chain steps in sample periods

   ==========================================  =======  =============================================
   Step                                        Periods  Half cycles
   ==========================================  =======  =============================================
   admission to the quarter edge               0.03     up to 2
   estimator lanes                             5.75     up to 4 periods, then 256 core cycles
   offset angle                                0.41     30
   load and derotation                         3.82     10 + 256 + 14
   transform                                   28.41    2,081
   secondary detector, symbol 0                3.56     261
   secondary detector, symbol 2                3.58     262
   search                                      77.47    5,674
   ==========================================  =======  =============================================

5.2 Deadlines
-------------

A candidate is admitted at the latest when sample c + 256 is written. Its symbol 0 load then starts by c + 262.2 and ends by c + 266.0. Symbol 0 is overwritten when sample c + 769 is written, so the margin is 503 sample periods.

Symbol 0's transform and channel store end by c + 298.2, long before symbol 2 is written at c + 548. Symbol 2's load therefore starts when sample c + 548 is written, whenever the candidate was admitted. Its load, transform and detector reading take 35.8 periods and the search 77.5 more, so sss_done comes by c + 661.3, and symbol 1's load ends by c + 665.1. Symbol 1 is overwritten when sample c + 1,043 is written, so the margin is 378 sample periods. The chain waits for the broadcast-channel unit's pbch_symbol_done of symbol 2 as well, so this margin holds while that unit takes at most 455 sample periods (33,300 half cycles) from symbol_ready of symbol 2. Symbol 2 is read right after its last sample is written and is overwritten at c + 1,317. Symbol 3 is read by c + 844.0 (section 5.3) and is overwritten at c + 1,591.

5.3 Throughput
--------------

Symbol 3 is written at c + 822, but its load waits for the broadcast-channel unit's symbol 1 step. Symbol 1 is handed over by c + 693.5, after sss_done and its own load and transform (2,361 half cycles). The step then takes 10,266 + 108 i_SSB half cycles, at most 11,022 (Broadcast-Channel Unit Specification, section 8), so the symbol 3 load starts by c + 844.0 and its transform ends by c + 876.2. The wait for sample c + 822 is the later one only below 7.11 Msps.

The table gives the steps after symbol_ready of symbol 3 and their worst cases. The scheduler's answer is that of the Control Unit Specification, section 2.7, with a lookup of 96 record words running when block_valid comes and one ring access before the search and one before the update.

.. table:: Chain end after symbol 3

   ==========================================  ===========  ===============================================
   Step                                        Half cycles  Note
   ==========================================  ===========  ===============================================
   symbol_ready to block_valid                 3            next quarter edge
   block_valid to combine_valid                314          lookup, ring accesses, cell list search, update
   combine_valid to pbch_done                  3,187        2,555 + 54 i_SSB, plus 252 with combine_correct
   pbch_done to chain_done                     3            next quarter edge
   chain_done to the scheduler's idle state    4            cell and measurement reports already sent
   idle state to the next age comparison       20           eight entries and the turn list
   total P                                     3,531        48.2 sample periods at 7.68 Msps
   ==========================================  ===========  ===============================================

At 7.68 Msps the chain is therefore free, and the next choice compares the waiting candidates' ages, by c + 924.5, whatever the admission time. Every step after the write of c + 548 takes a fixed number of core cycles, 27,572 half cycles in all, so the end in sample periods grows with the input rate. At one sample every 128 core cycles (64 half cycles) it is c + 978.8. A copy of the top-level testbench with a monitor of the scheduler measured the next age comparison at c + 901 to 915 at 7.68 Msps and at c + 952 to 968 at one sample every 128 core cycles, over every admission of its runs but those of run workload, which holds report_ready low, with block indices up to 5. With block index 7 the chain was free at c + 916 and 917.

The end holds while no block waits for a free LLR slot, no combine waits behind a send of its slot, and the report port takes the cell and measurement reports before pbch_done, which needs report_ready high in about three core cycles of the 5,100 after combine_valid. Each of these waits adds its length to the end. A block that waited for a slot in the bench added 286 half cycles, and with llr_ready or report_ready held low the wait has no bound.

The next block of a burst ends its primary symbol 1,096 samples or more after c and can be admitted until 256 samples after that, so every block position of a burst is served while P is at most 475 sample periods (34,800 half cycles). The chain therefore takes one candidate per block position, up to the number of blocks in the burst. A second candidate at the same position waits until the chain is free and is dropped by the scheduler once its admission limit has passed.

5.4 Safety Net
--------------

A stall of the input or a late broadcast-channel unit can still make a load find its symbol overwritten. The load engine then raises load_overwritten, and the chain ends with chain_dropped, which the scheduler reports as a drop of reason 1. The broadcast-channel unit is not told and takes the next symbol_ready of symbol 2 as a new block.

6 Design-Review Findings
========================

The chain answers these findings of the design review.

.. table:: Findings on the chain

   =====  ==================================================================================
   ID     Answer
   =====  ==================================================================================
   R3     Symbol order 0, 2, 1, 3, with symbol 2 read by both the secondary detector and the
          broadcast-channel unit. The search takes eight sequences at a time in 5,674 half
          cycles. Section 5.2 derives the margins of symbols 0 and 1 at the latest
          admission (503 and 378 sample periods).
   R13    Channel store at 8-bit I and Q, four entries a word, words 432 to 495, with the
          adaptive shift of section 4.3. Section 7 gives the model's detection rate with
          the 8-bit store against an unquantized reference.
   =====  ==================================================================================

7 Effect of the 8-bit Store
===========================

``tests/unit/chain/detection.py`` runs the model chain (partial correlations as the array forms them, estimator, transform, channel store, combining and search) on generated blocks with a flat Rayleigh channel on each antenna, a random offset within 6 kHz of the hypothesis and noise at a given signal-to-noise ratio per resource element. It compares the result with an unquantized reference that uses the same offset, a floating-point transform and an unquantized channel estimate, combining and search. The rates are these, from ``detection.py --snr -9 -6 -3 0 3 --trials 200 --seed 7``.

.. table:: Blocks detected out of 200

   ==========  ===========  ===========
   SNR per RE  8-bit store  unquantized
   ==========  ===========  ===========
   -9 dB       38           39
   -6 dB       98           98
   -3 dB       147          147
   0 dB        187          187
   3 dB        195          195
   ==========  ===========  ===========

The 8-bit store, the 8-bit kept values and the fixed-point transform lose one block in 1,000 against the reference. The misses at high SNR come from fades of both antennas. The model's own test cases were not available for this run, so the lowest SNR here is the run's choice and not the model's.

8 Verification
==============

``tests/unit/chain/run.sh`` builds the three modules with the root clock generator in Verilator and runs five candidates back to back. The testbench plays the scheduler, the estimator lanes, the load engine (with random start delays and gaps between samples), the channel store and the broadcast-channel unit, which reads every bin of symbols 2, 1 and 3. ``check.py`` compares every derotated sample, every bin read, every store write, the offset and the cell result with the model, and checks the end pulse and chain_busy.

.. table:: Unit test cases

   ==========  ================================================================
   Case        Content
   ==========  ================================================================
   block       block at 10 dB, wrapping around the end of the sample buffer
   fullscale   random full-scale samples and partial correlations
   dropped     load_overwritten after 100 samples of symbol 1
   weak        block at 3 dB at an rms amplitude of 300
   corners     extreme partial correlations (-2^23, 2^23 - 1, 0, +-1)
   ==========  ================================================================

9 Size
======

The cell counts below come from a synthesis of the whole block by make synth at the SS corner, registers kept (its unit_cells.txt), with the pipeline of sections 2.4 and 3.4.

.. table:: Cell estimates

   ====================  ======  ========  =========  =======================================================
   Module                Plan    Cells     Registers  Main parts
   ====================  ======  ========  =========  =======================================================
   cse_estimator         3,500   7,903     1,571      CORDIC of two 19-bit lanes by 11 iterations in 12 stages,
                                                      12 x 12 multiplier, sequencer
   cse_transform         6,000   5,287     686        four 16 x 16 multipliers, twiddle table, bank inputs
   cse_sss               4,000   5,264     1,514      127 x 8-bit kept register, eight accumulators, four
                                                      8 x 8 multipliers
   ====================  ======  ========  =========  =======================================================

The estimator is twice its plan because the derotation needs two full CORDIC lanes at one sample per half cycle, with one iteration in each stage. The secondary detector is above its plan by the kept register.
