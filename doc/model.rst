=====================================
Cell Search Engine Reference Model
=====================================

1 Model
=======

The reference model is the Python package ``cse_model`` in model/. It makes NR signals as a handset receives them, writes the replica words that the host loads, and predicts, bit for bit, what the engine reports for a sample stream. The testbench cases in tests/cases are written from it by model/generate_cases.py. The model runs on Python 3.11 with NumPy.

The package holds these modules.

.. table:: Model modules

   ===============  ==============================================================================
   Module           Contents
   ===============  ==============================================================================
   nr.py            primary and secondary sequences, PBCH DMRS and scrambling, the SS/PBCH block
                    grid, and the broadcast-channel transport chain
   ofdm.py          numerology, symbol modulation and demodulation
   channel.py       cells, bursts, two-antenna channel, noise and 16-bit sample words
   replicas.py      the 256 sign-quantized replica words
   engine.py        the engine's reports for a stream, from the unit models
   array.py         correlator array and peak unit (Array unit specification)
   estimator.py     fractional offset and derotation (Chain unit specification)
   transform.py     256-point transform (Chain unit specification)
   sss.py           secondary detection (Chain unit specification)
   pbch.py          broadcast-channel unit and combining (Broadcast Channel unit specification)
   scheduler.py     peak hold, admission, cell list, slots and reports (Control unit specification)
   ===============  ==============================================================================

The model in model/ describes revision 1 of the register map, with which releases 1.0 and 1.0.1 were signed off. The model of release 1.1 is the same package with eco/cse_1_1.patch applied in build/rev2: IDENTITY reads 0x0C5E0002, CONTROL bit 2 is decoded, and array.py gains the ingress's DROP_COUNT and overrun flag with the clear of revision 2 (Cell Search Engine Interface, section 3). Its tests add tests/model/test_registers.py, and ``make test-model-1-1`` runs them (68 passed). The unit modules, from array.py on, are bit-accurate models that follow their unit specifications. nr.py, ofdm.py, channel.py and replicas.py are written from the 3GPP specifications and the interface document, and engine.py chains the unit models.

2 NR Signals and Broadcast Channel
==================================

nr.py follows 3GPP TS 38.211 and TS 38.212 with L_max = 8. The sections that it implements are these.

.. table:: Implemented sections

   ======================================  =========================================================
   Function                                Section
   ======================================  =========================================================
   pseudo-random sequence c(n)             3GPP TS 38.211, section 5.2.1
   primary sequence d_PSS                  3GPP TS 38.211, section 7.4.2.2
   secondary sequence d_SSS                3GPP TS 38.211, section 7.4.2.3
   PBCH DMRS r(m), i_SSB = block index     3GPP TS 38.211, section 7.4.1.4.1
   PBCH scrambling, v = block index        3GPP TS 38.211, section 7.3.3.1
   QPSK                                    3GPP TS 38.211, section 5.1.3
   block mapping (PSS, SSS, PBCH, DMRS)    3GPP TS 38.211, section 7.4.3.1
   payload generation and interleaving     3GPP TS 38.212, section 7.1.1
   payload scrambling                      3GPP TS 38.212, section 7.1.2
   CRC24C attachment                       3GPP TS 38.212, sections 7.1.3 and 5.1
   input interleaving, polar code          3GPP TS 38.212, sections 7.1.4 and 5.3.1, N = 512,
                                           K = 56, n_PC = 0
   sub-block interleaving, repetition      3GPP TS 38.212, sections 7.1.5 and 5.4.1, E = 864,
                                           no bit interleaving
   ======================================  =========================================================

The MIB is encoded as the 24-bit BCH message of 3GPP TS 38.331, section 6.2.2 (message choice, then the MIB fields), with the six most significant frame-number bits in bits 1 to 6. The other MIB fields take fixed values that a case may change. The half-frame bit is 0 and the most significant bit of k_SSB is 0 in every case.

Only the figures that the PBCH code needs are typed in: the 56 information-bit positions of N = 512 (the 56 most reliable indices below 512 in the reliability sequence of Table 5.3.1.2-1), the input interleaver of Table 5.3.1.1-1 evaluated for K = 56, and the two 32-entry patterns of Tables 7.1.1-1 and 5.4.1.1-1.

bch_codeword() gives the 864 rate-matched bits before the PBCH scrambling, which is what a descrambled LLR slot estimates. The chain after the payload scrambling is linear over GF(2), so codeword_difference() encodes the difference of two scrambled payloads. For frames 0 and 2 the two payload scrambling segments differ, and leaving them out changes more than 200 of the 864 bits.

3 Waveform Generator
====================

The generator works at the engine's own numerology, given in the table below.

.. table:: Numerology

   =========================  ==========================================
   Quantity                   Value
   =========================  ==========================================
   sample rate                7.68 Msps
   transform size             256, unitary
   subcarrier spacing         30 kHz
   symbol                     274 samples, cyclic prefix 18
   block                      4 symbols, 1,096 samples
   block subcarrier k         transform bin (k - 120) mod 256
   block spacing in a burst   6 symbols, 1,644 samples
   frame number               advances by 2 from burst to burst (20 ms)
   =========================  ==========================================

A cell is given by its identity, the sample at which its burst 0 starts, its frequency offset, its first frame number and a list of blocks. Each block has a burst, a block index (the beam), an offset within the burst, and one complex gain per antenna, which is the whole two-antenna channel. The window of a block's primary symbol ends 273 samples after the block's first sample. The frequency offset turns the cell's samples by exp(j 2 pi f n / 7.68 MHz), with n the sample index.

Noise is complex Gaussian with a fixed seed per case. A case's SNR is the SNR per subcarrier of a cell with unit gain, so a cell with gain g has that SNR plus 20 log10 of the magnitude of g. The composite is scaled so that its RMS while every cell sends is 4,096 (18 dB below full scale), then rounded to 16 bits. A stream whose peak would exceed 32,767 is refused, so no case clips. Sample words follow the interface document, section 3.

replicas.py takes the useful part of the primary symbol as the generator makes it (unit subcarriers), multiplies tap k by exp(j 2 pi (f - 2) 15 kHz k / 7.68 MHz) for hypothesis h = 5 N_ID2 + f, and keeps the signs. A part that is exactly zero (taps 0 and 128 of several hypotheses) counts as positive, and rounding residues below 1e-9 count as zero.

4 Engine Model
==============

engine.py runs the unit models over a stream one sample period at a time. For every sample it advances the scheduler, ends the window of that sample, lets array.py choose the candidate against the three thresholds that the scheduler drives (one for each primary sequence), passes the candidate to the scheduler, and admits the next candidate when the chain is free. The window metrics of the whole stream are computed at once in NumPy with the arithmetic of array.py, and the case generator compares them with array.py's own window model at every peak.

An admitted candidate goes through the chain at once: partial correlations (array.py), offset and derotation (estimator.py), the four transforms (transform.py), secondary detection (sss.py) and the broadcast-channel block (pbch.py). The chain's time decides only when the scheduler sees the results. It is taken from the Chain unit specification, section 5, in samples after the candidate's end sample c.

.. table:: Chain timeline

   ======================================  ===============  =======================================
   Event                                   Sample           Source
   ======================================  ===============  =======================================
   cell_valid (secondary result)           c + 662          Chain unit specification, section 5
   block_valid                             c + 870          Chain unit specification, section 5
                                                            (at most c + 876.3)
   chain end                               c + 900          Chain unit specification, section 5
                                                            (at most c + 924.5)
   ======================================  ===============  =======================================

Every case is generated so that its admissions stay the same with the chain ending 50 samples earlier or later, which covers the chain's true end at 7.68 Msps. The scheduler model's yield bound takes the latest end, c + 925, as the hardware does.

Combining follows the scheduler's commands and pbch.py's slots. A slot is sent, and freed, in the sample period in which the scheduler starts it, because the LLR port's time does not change any report. The model assumes that no sample is dropped, which holds at 7.68 Msps.

5 Test Cases
============

``make cases`` runs ``python3 model/generate_cases.py``, which writes every case into tests/cases in about 30 seconds. The output is the same on every run, because every stream has a fixed seed. The file format is in tests/cases/FORMAT.rst.

The cases are these.

.. table:: Cases

   ==========  =======  =====================================================================
   Case        Samples  Scenario and purpose
   ==========  =======  =====================================================================
   workload    1,260    three cells in one burst, 14 dB, for the sustained workload and
                        activity run, and the rate and overrun segments
   combine     2,180    one cell in two bursts with frame numbers 2 and 4, 8 dB, with slots
                        of one burst, and with the frame phase in the cell list one slot of
                        two bursts (finding R4)
   admission   1,260    one cell, PEAK_HOLD 251, so the candidate reaches admission at the
                        latest allowed sample (finding R3)
   fairness    2,010    two cells whose blocks are 5 samples apart in two bursts, served in
                        turn (starvation case)
   redirect    2,180    one strong cell in two bursts, window metrics around both peaks and
                        the records of 160 windows (finding R2)
   reset       2,570    a cell before the core reset, another after the restart line
                        (findings R6 and R7)
   ==========  =======  =====================================================================

THRESHOLD is chosen per case from its samples (alternation_far, moving_ends and earlier_cell take the 1,628, 1,620 and 1,220 of their scenarios, within the same margins), 25% above the largest metric more than 4 samples away from any true block, and the generator stops when the weakest true peak is less than 15% above it. Every cell report of the model is checked against the generator's truth (identity, block index and end sample). The admissions of every case are run again with the chain ending 50 samples earlier and 50 samples later, and the generator stops when any report changes, so the expected reports do not rest on the exact broadcast-channel time.

In the fairness case the two cells have different primary sequences, so each keeps its own peak hold and timing (interface document, sections 7.2 and 7.3), and they are served in alternate bursts. They have about the same gain, and the weaker metric comes from an offset between two hypotheses, because a cell 3 dB weaker under a fully overlapping block was not decoded with a safe margin in the model. The generator stops when the best secondary correlation or DMRS metric of an expected cell is less than 1.5 times the next, so that a small change of a unit model cannot turn an expected report into another identity.

The required LLR agreement is 0.98 where the model's own slots reach 0.99. Where blocks of other cells overlap, expected.txt lowers it to the model's weakest slot less 0.01 and says so. The workload's one slot reaches 0.855 and is held to 0.84.

6 Tests
=======

tests/model holds the pytest tests of the model: ``python3 -m pytest tests/model``. They need pytest and py3gpp (PyPI), which is imported only there as an independent check. The last run gave 53 passed in about 18 seconds, most of it in the check that the committed cases equal a fresh generation.

.. table:: Model tests

   ==================  ========================================================================
   File                Checks
   ==================  ========================================================================
   test_nr.py          initial states of the sequences (3GPP TS 38.211, sections 7.4.2.2 and
                       7.4.2.3), PSS cross-correlation of -1, SSS cross-correlation in
                       {-17, -1, 15} over all 1,008 cells, the CRC of a single bit equal to the
                       CRC24C generator (3GPP TS 38.212, section 5.1), zero CRC remainder,
                       frozen bits of the polar code, repetition, linearity of the chain,
                       unscrambled timing bits, codeword differences, and sequences, DMRS,
                       scrambling, mapping, CRC and the whole BCH chain against py3gpp
   test_waveform.py    numerology, symbol round trip, replica layout and hypothesis selection,
                       sample word layout, decoding of a generated block, frequency offset,
                       noise power, refusal of clipping, repeatable generation
   test_engine.py      vectorized metrics against array.py, the reports of a one-cell stream,
                       report decoding, the threshold, truth and timing-margin checks failing
                       on a weak cell, a wrong identity and a block at the admission limit,
                       case file layout, repeatable cases, the drop bound, and the committed
                       cases against a fresh generation
   ==================  ========================================================================

7 Limits
========

The model leaves these out.

- Every symbol has an 18-sample cyclic prefix. The longer cyclic prefix of the first symbol of each half subframe is not modelled.
- The channel is flat, one complex gain per block and antenna, with no delay spread and no time variation within a block.
- The engine model takes every sample, so it predicts nothing at a rate above the array's. The drops of the workload run's fast segment are therefore bounded by the testbench, not predicted.
- The broadcast-channel time from symbol 3 to the end of the chain is taken as its specified bound of 45 samples, without the scheduler's answer to block_valid. The check of 50 samples either way keeps the cases valid while the real figure lies within it.
