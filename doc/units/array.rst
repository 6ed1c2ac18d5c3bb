=====================================
Core Datapath Specification
=====================================

The core datapath takes samples from the pins into the sample buffer, correlates every window of 256 samples against the 15 primary hypotheses on both antennas, and turns each window's 30 correlations into at most one peak candidate for the scheduler. It is made of four units on clk_core: the ingress (``cse_ingress``), the sample buffer (``cse_sample_buffer``), the correlator array (``cse_correlator`` with 64 ``cse_corr_lane`` instances) and the peak unit (``cse_peak``). The array also forms the partial correlations of an admitted candidate for the estimator, and the sample buffer streams symbols to the half-domain chain.

What is seen at the ports and registers is given in the Cell Search Engine Interface document. The bit-accurate model is ``model/cse_model/array.py``, and its function names are given in brackets where a rule is modelled.

1 Units and Clocks
==================

Every register of the four units is clocked by clk_core. Inputs from the quarter domain (engine_ready, search_enable, overrun_clear, peak_threshold, peak_mask, admit_valid and the memory window requests) are register outputs that change only at quarter edges. load_request and load_first_index come from half-domain registers. An event from a slower domain is taken once, in the core cycle in which it is high together with quarter_phase (or half_phase). Every output to a slower domain is a register that is loaded only in a cycle in which the phase signal of that domain is high, except the read data of the memory windows and partial_data, which change only while their valid or done signal is low.

.. table:: Units

   ==================  ==================================================================
   Module              Function
   ==================  ==================================================================
   cse_ingress         sample port register, sample index, drop rule, status counters
   cse_sample_buffer   four sample banks, bank arbitration, write forwarding, symbol loads
   cse_correlator      sweep control, replica memory and delay, two groups of 32 lanes,
                       estimator lane control, result registers and drain port
   cse_corr_lane       one lane: term select, 24-bit I and Q accumulators, result register
   cse_peak            magnitudes, antenna combining, hypothesis maximum, threshold,
                       candidate memory, peak events, latency assertion
   ==================  ==================================================================

Every register has a synchronous active-high reset (core_reset), except the registers on SRAM data paths: the sample port data and the ingress data stages, the sample, replica and operand registers in front of the lanes, the replica delay rows, the symbol load buffer and load_data.

2 Ingress
=========

2.1 Sample Path
---------------

sample_data and sample_valid are registered at the pins without logic in front. In the next cycle the sample is taken when the port register is valid and engine_ready is high. A taken sample is either dropped (section 2.2) or given the next index and announced: write_next_valid is high with write_next_bank = index bits 1:0 for one cycle, and in the following cycle write_valid is high with write_index and write_data. The sample is written to the sample buffer at the end of that write cycle. write_data holds its value until the next write.

.. table:: Ingress pipeline

   =====  ===========================================================
   Cycle  Action
   =====  ===========================================================
   0      sample_data and sample_valid registered at the pins
   1      take and drop decision, index assigned, write announced
   2      write_valid, write_index and write_data, bank written at end
   =====  ===========================================================

Indices count from 0 after a core reset and wrap at 4096. The front end sends samples at least four cycles apart, and an assertion checks it, because the forwarding of section 3.3 and the quarter counters of section 2.3 rely on it.

2.2 Drop Rule
-------------

array_next_end is the end sample of the next window that the array will end, or the next index when no window is pending (section 4.6). A taken sample that would get index n is dropped when (n - array_next_end) mod 4096, read as a signed 12-bit value, is 4 or more, which is when the four samples n - 4 to n - 1 are written and wait for the array [``drop_decision``]. A dropped sample is not written and takes no index.

2.3 Status Outputs
------------------

The status outputs go to the quarter domain, so they are registers that change only at quarter edges. Writes and drops between two quarter edges are held in two 3-bit counters and applied at the next quarter edge.

.. table:: Status outputs

   ==============  ====  ==============================================================
   Output          Bits  Value at a quarter edge
   ==============  ====  ==============================================================
   newest_index    12    index of the newest written sample (4095 before the first)
   sample_count    24    number of written samples since reset, wrapping, so that
                         sample_count - 1 = newest_index modulo 4096
   drop_count      16    number of dropped samples, saturating at 0xFFFF
   overrun         1     set by a drop, cleared by a core reset and by overrun_clear
   ==============  ====  ==============================================================

overrun_clear is taken at the quarter edge at which it is high. A drop in the same quarter period sets the flag again, so a drop is never hidden by a clear. In revision 2 of the register map (release 1.1) the ingress also takes count_clear, CONTROL bit 2 of the write that raised overrun_clear. When both are high at the quarter edge, drop_count takes the drops of that quarter period in place of its saturating sum, so the flag and the count agree after the clear. Note that sample_count counts the samples that took an index. Dropped samples appear only in drop_count.

3 Sample Buffer
===============

3.1 Layout
----------

The buffer holds 1,024 samples in four fakeram_256x64 banks behind cse_sram_256x64. Sample n is stored in bank n mod 4 at address (n / 4) mod 256 [``bank_of``, ``address_of``], as the 64-bit sample word. Sample n is overwritten by the write of sample n + 1,024.

3.2 Bank Access
---------------

In each cycle a bank serves one requester. The requests of a cycle come from registers: the ingress write, the reads of group A, group B and the estimator lanes (issued by the array, section 4.4), and the symbol load engine. The outcome on one bank is this.

.. table:: Bank arbitration

   ==================================  ==========================================================
   Requesters on one bank in a cycle   Outcome
   ==================================  ==========================================================
   ingress write alone                 written
   ingress write and a group read of   the write is performed, and the group gets the written
   the sample being written            sample from the forwarding path (section 3.3)
   ingress write and any other read    never happens: the array does not issue such a step
                                       (section 4.4), and an assertion checks it
   two of group A, group B and the     never happens (section 4.3), and an assertion checks it
   estimator lanes
   load engine and any other           the load engine waits for a cycle in which its bank is
                                       free
   ==================================  ==========================================================

Read data is returned on a_data, b_data and e_data in the cycle after the read, through a 4-to-1 multiplexer on the bank outputs. The array registers it before any arithmetic.

3.3 Write Forwarding
--------------------

A group that waits for the newest sample of its window reads it in the cycle in which it is written. The bank cannot do both, so the buffer returns write_data, which the ingress still holds in the next cycle, in place of the bank output. This saves one cycle of the peak latency (section 5.4).

3.4 Symbol Loads
----------------

The load engine serves the half-domain chain. While load_request is high it compares the newest written sample w with load_first_index f, with d = (w - f) mod 4096 as a signed value [``load_outcome``].

.. table:: Load decisions

   ==================  ==============================================================
   Condition           Outcome
   ==================  ==============================================================
   d < 255             wait: the symbol f to f + 255 is not yet written
   255 <= d <= 1,016   send the 256 samples
   d > 1,016           raise load_overwritten at the next half edge and send nothing
   ==================  ==============================================================

The limit 1,016 covers the samples that can be overwritten before they are read. Sample f + k is read no later than it is presented, 2k cycles after the first sample, and the first sample is presented at most 24 cycles after the decision, which an assertion checks. The bank of f + k is written again only by the (1,024 + k - d)-th write after the decision, which comes at least 4(1,024 + k - d) - 3 cycles later. For d of 1,016 or less that is 4k + 29 cycles or more, later than the read for every k. A symbol more than 2,047 samples old reads as not yet written, and the chain never asks for one.

Once sending, the engine reads the samples in order into a four-entry buffer, in any cycle in which the bank of the next sample is free and the buffer has room. It starts to present them when the buffer is full. At every half edge after that, load_data takes the next sample and load_valid is high, for 256 half periods without a gap. At the next half edge load_valid falls, and the engine waits for load_request to fall before it takes a new request. load_overwritten is held until load_request falls.

The buffer depth was chosen with a cycle model in which groups A, B and the estimator lanes read three banks in every cycle and the ingress writes every four cycles. With three banks busy, the free bank advances by one each cycle, so the engine can read consecutive samples in consecutive cycles once aligned and loses at most four cycles when it falls out of step. Two entries ran dry, and four entries, filled before the first sample is presented, never did. An assertion checks that the buffer is never empty when a sample is due.

4 Correlator Array
==================

4.1 Lane Arithmetic
-------------------

A lane takes the 15 most significant bits of the I and Q components of one antenna of the sample word as signed values y_I and y_Q [``lane_input``], and the two replica sign bits of its hypothesis. With s_I and s_Q equal to +1 for a sign bit 0 and -1 for 1, one tap adds s_I y_I + s_Q y_Q to the I accumulator and s_I y_Q - s_Q y_I to the Q accumulator [``tap_terms``]. Both accumulators are 24-bit two's complement and wrap [``accumulate``]. A term is at most 2^15 in magnitude, so 256 taps stay within 2^23 and the wrap never takes effect on real data.

Because s_I and s_Q are signs, each sum has one term of four values. With the 16-bit sum S = y_I + y_Q and difference D = y_I - y_Q of the sample (formed at full precision, so neither wraps), the terms are these.

.. table:: Tap terms

   ===  ===  ==========  ==========
   s_I  s_Q  I term      Q term
   ===  ===  ==========  ==========
   +1   +1   S           -D
   +1   -1   D           S
   -1   +1   -D          -S
   -1   -1   -S          D
   ===  ===  ==========  ==========

The I term takes D when the two sign bits differ and is negated when the I sign bit is set. The Q term takes the other value and is negated when the Q sign bit is clear. A negation is an inversion of the 16-bit value, sign-extended to 24 bits, with a carry-in of one. The lane adds the accumulator and the selected term in one 24-bit Sklansky prefix adder with that carry-in. The sum is the same as the sum of the two separate terms modulo 2^24, so the results are unchanged from the two-operand form [``tap_terms``]. The accumulation completes in one cycle, and the term select is made in the register stage before it.

The group's sample is registered once for each block of eight lanes, and S and D are formed from that block sample register. Every lane registers its own two terms, selected and inverted, with their two carry-ins (34 bits) in a stage of its own, and keeps its own copy of the clear at the last tap. The loop therefore starts at registers that serve one lane and holds only the adder.

The earlier form of the lane added both sample components in a carry-save stage in front of the adder, with the sign select ahead of it, and missed the core clock by 42 ps in a placement of the whole block (``make place``), with the path running from a sample register through a full adder cell. A form with S and D registered once for each block of eight lanes and the term select in the loop gave a worst lane slack between +54 ps and -79 ps in three placements, depending on the cells that synthesis chose for the adder.

The estimator lanes form their operands in another way, because their sign bits pass through the hypothesis selection first and arrive late. For the I term, y_I is inverted when s_I is -1 and y_Q when s_Q is -1. For the Q term, y_Q is inverted when s_I is -1 and y_I when s_Q is +1. One adder sums the two components with the I sign bit as carry-in, and the lane's carry-in is the Q sign bit for the I term and its inverse for the Q term. The sums equal those above, and the sign select lies ahead of the adder instead of behind it.

In each group, lane l (0 to 29) is a search lane for hypothesis l / 2 on antenna l mod 2, and lanes 30 and 31 are the estimator lanes for antenna 0 and antenna 1.

4.2 Sweep and Replica Delay
---------------------------

The window of end sample n has taps k = 0 to 255, and tap k takes sample n - 255 + k and replica word k [``correlate``]. Group A ends the windows of even end samples and group B those of odd end samples. A group sweeps its window oldest sample first, one tap per step, so that it needs the window's newest sample only at the last tap, and it starts the next window of its parity at the following step.

A step is a cycle in which the array issues reads. Group A reads replica word k at step s with k = s mod 256. Group B takes the same word D steps later from a register delay, so at step s it works on tap (s - D) mod 256. The window that B ends between A's windows e and e + 2 is e + 1. The spacing of the window ends is therefore D steps from an A end to the next B end, and 256 - D steps from a B end to the next A end [``window_end_spacing``].

When the array waits for its samples, a window ends three cycles after its newest sample is written (section 4.5) as long as the next window can reach its last tap before the next sample arrives. That needs D <= P and 256 - D <= P for a sample spacing of P cycles. At 7.68 Msps P is 146.48 cycles, and the front end sends 146 or 147. D = 128 gives both spacings 128, so the windows end on time for every spacing of 128 cycles or more, up to 8.79 Msps. A delay of 148 steps gives 108 steps from B to A but makes every B window wait 148 steps after an A end, so the B windows end late by up to two cycles at 146-cycle spacing (the model's ``SweepModel`` shows 272 of 545 windows late with 148). The delay is 128 steps.

4.3 Bank Separation
-------------------

At step s with tap k of group A in window e, A reads sample e - 255 + k. When k >= D, B is in window e + 1 at tap k - D, and the difference A - B is D - 1. When k < D, B is in window e - 1 at tap k - D + 256, and the difference is D - 255. Both differences are odd exactly when D is even, and A and B then read banks one or three apart in every step [``sweep_reads``, ``bank_clashes``].

With the delay of 147 of the first plan both differences are even: 146 (two banks apart) and -108 (the same bank). For example, A at tap 0 of the window ending at 1,000 reads sample 745 in bank 1 while B, at tap 109 of window 999, reads sample 853, also in bank 1. That happens for 147 of every 256 steps and would halve the throughput. With D = 128 the model finds no clash in any step.

The estimator lanes follow the sweep of the group of their candidate's parity and start on a window of that group whose end e differs from the candidate's end c by 2 modulo 4. They read c - 255 + k at tap k while their group reads e - 255 + k, two banks away. The other group is one bank away from their group, so the estimator lanes are one bank away from it. The three readers always take three different banks [``three_bank_check``], and the fourth bank is left for the ingress write or the load engine.

4.4 Step Control and Pipeline
-----------------------------

The sweep control holds the state of the next step: the tap k of group A, the end sample and read index of each group's window, whether that window is real (a search window that will end) or a filler window that only keeps the sweep going, and the estimator job. In each cycle it decides whether the next step can be issued in the following cycle. The step waits while a real window's read index is beyond the newest sample that is written or announced for the next cycle, or while the write announced for the next cycle falls on a bank that group A, group B or the estimator lanes would read, other than a group's read of the written sample itself. Both groups and the estimator lanes therefore stall together.

The array counts the announced writes itself (write_next_valid) and keeps, for each group, the difference between the newest announced index and its read index as a register. The decision then tests only the sign of that difference and whether it is -1 with a write announced, and no index comparison lies on the path to the step enable.

An issued step passes through this pipeline.

.. table:: Array pipeline

   =====  ===================================================================
   Cycle  Action
   =====  ===================================================================
   0      sample reads on a_index, b_index, e_index; replica read of word k
   1      sample and replica data returned; registered into the block
          sample registers, the replica registers RA and RB and the delay
   2      every lane registers its terms and carry-ins, formed from S and D
          of its block sample and selected by the sign bits in RA or RB (for
          the estimator lanes through the hypothesis selection)
   3      group A and B lanes and estimator lanes accumulate; at the last
          tap the result registers load and the window ends
   =====  ===================================================================

A step that waits issues nothing, and the pipeline stages carry a valid flag, so a stall leaves a bubble and never holds data in the SRAM outputs.

4.5 Window Timing
-----------------

When the array waits for sample n, the last tap of its window is issued in the cycle in which n is written and takes the forwarded sample, and the window ends at the end of the third cycle after the write. This is the case whenever the previous window ended on time and n came at least 128 cycles after n - 1, because the next last tap is 128 steps later and the only write in between is that of n. In the cycle model every window ended on time at the spacings tried from 128 to 147 cycles, and all but the first ended late at 127. An assertion checks the rule in every run (section 7).

After a start the array sweeps the first window over samples that are already written, so the first windows end late until the array has caught up. At a spacing above 146 cycles it gains 18 cycles for each sample. At spacings below 128 cycles the windows end late, and when four samples wait the next one is dropped.

Every window takes 256 steps and the two groups together end one window per 128 steps, so the array keeps up with one sample every 128 cycles (8.79 Msps). The unit test case limit runs 1,000 samples 128 cycles apart with no drop and every window on time. At 127 cycles the windows fall behind, the writes then meet banks that the array reads and stall it, and samples are dropped (10 of 1,500 in the case fast).

4.6 Start and Stop
------------------

The sweep starts when it is idle and search_enable is high or an estimator job is pending. The first window is F = w + 1, where w is the newest written or announced sample, or F = 255 when fewer than 255 samples have been written since reset, so that the first window after reset ends on sample 255. Group A starts at tap 0 with window F rounded down to even, which is a filler when F is odd, and group B starts its window F or F + 1 at step 128 behind a filler.

While search_enable stays high every new window is real. When search_enable is seen low, the windows in progress are completed and every later window is a filler. The sweep stops when no real window is open and no estimator job is pending or running. A new start after that begins afresh. When the search is stopped and an estimator job is admitted, the sweep runs with filler windows only until the job has delivered.

array_next_end is the end of the next real window, and when no real window is open, the next index to be written, so that no sample waits. search_running is high at every quarter edge at which the sweep is active, also for an estimator job alone, or a real window is open. It therefore covers every time at which the array reads the replica memory.

4.7 Replica Memory and Delay
----------------------------

The replica memory is one fakeram7_256x32 behind cse_sram_256x32. Word k holds the interface's bit layout in bits 29:0 and zero in bits 31:30. Group A reads it in every step. Its output is registered in RA, and RB is loaded from the delay at the same edge.

The delay holds D = 128 words: RA and a register file of 127 rows of 30 bits with a one-hot row select that rotates, so that the read multiplexer is an AND-OR tree whose selects come from registers. At each step the selected row is read into RB and overwritten with RA, and the select moves to the next row, from row 126 back to row 0. RB then holds the word that RA held 128 steps earlier. Each search lane takes its sign bits one edge later, from RA for group A and from RB for group B, into its operand registers (section 4.1).

A shift register of 127 words would clock 3,810 flip-flops in every step, about half of which toggle. The register file clocks one row of 30 flip-flops through its own clock gate and moves the select of the 127-to-1 read multiplexer by one row. It costs about 3,800 multiplexer cells and 127 select registers more than the shift register, but it clocks 30 flip-flops, one gate and the select in a step where the shift register clocks 3,810, so the register file is chosen for power.

4.8 Estimator Lanes
-------------------

An admission (admit_valid at a quarter edge) with end index c and hypothesis h makes an estimator job pending, lowers partial_valid at that edge, clears the estimator lanes and cancels a job in progress. The job runs in the two estimator lanes of group A when c is even and of group B when c is odd. It starts at tap 0 of the next window of that group whose end differs from c by 2 modulo 4, and at tap k its lanes read sample c - 255 + k with the group's replica word k. The start comes within two windows of the group, and at most 262 samples lie between c and that window's end, so the oldest sample read is at most 520 samples old and cannot be overwritten.

At tap 127 each lane copies its accumulators to its first-half register and clears them, and after tap 255 the accumulators hold the second half. partial_valid rises at the next half edge and stays high until the next admission. partial_data is the estimator lanes' registers of the job's group, in the order ant0 first I in bits 23:0, ant0 first Q, ant0 second I, ant0 second Q, ant1 first I, ant1 first Q, ant1 second I, ant1 second Q [``partial_correlations``, ``pack_partials``]. It changes only while partial_valid is low.

4.9 Result Registers and Drain Port
-----------------------------------

At the last tap of a real window every search lane of the group loads its result register, and result_valid rises with result_group and result_end_index. The peak unit drives result_select and takes result_data, the result registers of lanes 4s to 4s + 3 of the group, lane 4s in bits 47:0 with I in the low 24 bits. Lanes 30 and 31 read as zero. result_taken lowers result_valid. The next window of either group ends at least 128 steps later, and an assertion checks that no window ends while result_valid is high.

4.10 Replica Window Access
--------------------------

A replica access holds replica_request until replica_done, which is high for one quarter period with replica_read_data and replica_refused. A write is refused, with nothing written, while the sweep is active, search_enable is high or an estimator job is pending, and the refusal does not wait for a free cycle. Otherwise the write is performed in the first cycle in which the array issues no replica read, which is the cycle in which the request is seen or the next, because no step is issued after the sweep has stopped.

A read is performed in the first cycle in which the array issues no replica read, or in which group A reads the requested word itself, and in that case it takes the word from group A's read. The match of the requested address with the tap is registered (ring_match) in the cycle before that read, so it serves from the second cycle of the request on. Group A reads the 256 words in turn, one in each step, so a read is performed at most 256 core cycles after replica_request rises, at every sample spacing and in an overload. The word is captured in the next cycle, and the done pulse starts at the quarter edge after that. Because replica_request rises at a quarter edge, replica_done rises one quarter period after it when the read is performed at once, and at most 65 quarter periods (260 core cycles) after it in every case. A request that is still high at the edge at which done falls is taken as a new request.

4.11 Clock Gating
-----------------

Each group's lanes 0 to 7, 8 to 15, 16 to 23 and 24 to 29 have one clock gate, enabled in the cycles in which the group accumulates a real window. The result registers of a group, the operand registers of each block of a group, the estimator lanes of a group, the fetch registers, the estimator lanes' operand registers, the admitted candidate's end index, group and hypothesis picks, and each delay row have their own gates. The gate of the admitted candidate also keeps the reset away from the selects of its registers. The ingress data stages, the peak unit's datapath and the load buffer have their own gates, enabled by a valid sample, a window in drain and a load in progress. Every gate whose registers take a reset is also enabled during reset.

5 Peak Unit
===========

5.1 Metric
----------

For each search lane the magnitude is ``m = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)`` on the 24-bit results, with ``|-2^23| = 2^23``, which fits 24 unsigned bits [``magnitude``]. For each hypothesis the antenna sum is M = m0 + m1 (25 bits), and the metric is min(M >> 8, 65535) with the saturation flag set when M >> 8 exceeds 65535 [``metric``].

peak_threshold holds one 16-bit threshold for each primary sequence, sequence s = h / 5 in bits 16s + 15 to 16s. Hypothesis h takes part when its peak_mask bit is set and its metric is strictly greater than the threshold of its own sequence. The candidate is the hypothesis with the largest metric among those that take part, the lowest on a tie, and a window without one gives no candidate [``peak_choice``, ``peak_search``]. A strong metric of one sequence below its raised threshold therefore never hides a weaker metric of another sequence above its own. peak_threshold and peak_mask are taken at the first drain cycle of a window, so a change applies from the next window.

5.2 Pipeline
------------

The drain takes four lanes (two hypotheses) per cycle in eight cycles. Each batch passes these stages.

.. table:: Peak pipeline

   ======  ============================================================
   Stage   Action
   ======  ============================================================
   1       result_data registered (batch s, s = 0 to 7)
   2       eight absolute values
   3       four magnitudes: max + min / 2 and min + max / 2 are formed
           beside the comparison of ``|I|`` and ``|Q|``, which selects one
   4       two antenna sums, metrics and saturation flags, and the
           threshold of each of the two hypotheses, selected from the
           three by the batch number
   5       running best over the hypotheses above their thresholds: the
           two threshold comparisons and the three comparisons among the
           metrics and the best run in parallel, so the earlier hypothesis
           keeps a tie
   ======  ============================================================

A batch holds hypotheses 2s and 2s + 1, so the threshold of the even hypothesis is that of sequence 0 for batches 0 to 2, 1 for batches 3 and 4 and 2 for batches 5 to 7, and that of the odd one is sequence 0 for batches 0 and 1, 1 for batches 2 to 4 and 2 for batches 5 and 6. The selected thresholds are registered beside the metrics, so stage 5 starts from registers. The threshold comparisons run beside the other three and only gate the selection, which adds one gate to the path and no stage. In a synthesis of the whole block with its synthesis script at the SS corner, timed without a layout estimate, the path from a threshold register into the running best has 81.8 ps of slack and the worst path into the running best (from a metric register through a metric comparison) has 41.2 ps. After batch 7 leaves stage 5 the record is complete. It is written to the candidate memory in the next cycle, when a hypothesis took part.

5.3 Candidate Memory and Peak Events
------------------------------------

The candidate memory is two fakeram7_256x34 banks behind cse_sram_256x34, bank 0 for group A windows and bank 1 for group B. Each bank has an 8-bit write pointer that wraps, cleared by reset. The record holds the metric in bits 15:0, the end index in bits 27:16, the hypothesis in bits 31:28, the saturation flag in bit 32 and the group in bit 33 [``candidate_record``].

The record and peak_address = {bank, pointer} are held in a pending register until the next quarter edge, where peak_valid rises with peak_record and peak_address for exactly one quarter period. A record that arrives while another is pending replaces it, and the memory holds both.

A candidate window read holds candidate_request until candidate_done, which is high for one quarter period with candidate_read_data. The read is performed in the first cycle without a candidate write, and the done pulse starts at the next quarter edge.

5.4 Peak Latency
----------------

The bound counts from the edge at which the window's last sample is written (edge 0) to the quarter edge at which the scheduler captures peak_valid.

.. table:: Latency budget

   ===========  ==================================================================
   Edge         Event
   ===========  ==================================================================
   0            last sample written, forwarded to the group read of the same cycle
   1            block sample registers loaded
   2            lane operand registers loaded
   3            accumulate, result registers loaded, result_valid (window end)
   4 to 11      batches 0 to 7 registered by the peak unit
   12 to 15     stages 2 to 5 of batch 7, record and candidate flag complete
   16 to 19     first quarter edge: candidate written (edge 16), peak_valid rises
   20 to 23     next quarter edge: peak_valid captured by the scheduler
   ===========  ==================================================================

The worst case is 23 edges against the bound of 24. The budget of the plan has 2 cycles of read and accumulation, 12 of drain, combining and comparison, 2 of candidate register and crossing, up to 4 of waiting for the quarter edge and 4 spare. Here the first three parts take 3, 12 and 1, and the wait plus one quarter period take up to 7, so 1 cycle is spare. The operand stage of section 4.1 takes one of the spare cycles of the plan's budget.

6 Resets
========

A core reset clears the ingress index, counters and flags, the sweep state, the lanes' accumulators and result registers, the estimator job, the peak pipeline, the candidate write pointers and every handshake state. The sample buffer, replica memory, candidate memory and the replica delay keep their contents. After the reset the sweep is idle and array_next_end equals the next index, so no sample waits and none is dropped before a search starts. The first window of a search started within 255 samples of the reset ends on sample 255. The half and quarter domains leave reset in the same cycle as the core, so the load engine and the handshakes start together with their partners.

The array registers core_reset before use, once for its control and once for each lane and each block of eight lanes, because the reset net reaches the lanes too late for the logic behind it. The array therefore enters and leaves reset one cycle after the other core units. Nothing reaches it in the extra cycle after the release, since engine_ready is low, the quarter-domain inputs change only at quarter edges (the next one is three cycles later) and the peak unit takes nothing while result_valid is low. In the extra cycle at the start of a reset, the requests that the array issues meet units that are already in reset and are ignored.

No port accepts a transfer while the core is in reset. sample_valid is taken only while engine_ready is high, which the register block holds low during and after a reset.

7 Assertions
============

The RTL contains immediate assertions in always blocks, active in every simulation run.

.. table:: Assertions

   ==================  ===================================================================
   Module              Check
   ==================  ===================================================================
   cse_ingress         sample_valid is never high twice within four cycles
   cse_sample_buffer   no two of the ingress write (other than a forwarded read), group
                       A, group B and the estimator lanes on one bank in one cycle; the
                       estimator lanes never take a forwarded sample; the load buffer is
                       never empty when a sample is due, and it fills within 22 cycles
   cse_correlator      groups A and B and the estimator lanes never read one bank in a
                       step; no window ends while result_valid is high; a window ends on
                       time when the previous window ended on time and its last sample
                       came at least 128 cycles after the sample before it
   cse_peak            the quarter edge that captures peak_valid comes at most 24 cycles
                       after the write of the window's last sample, for every window that
                       ended on time (three cycles after that write)
   ==================  ===================================================================

The last two together give the bound of the requirements at the specified input rate. A window that ends late because the input ran faster than 128 cycles a sample, or just after a start, is not held to the 24-cycle bound. The peak unit's check uses registers that drive no output, which synthesis removes.

8 Sizes
=======

The figures below come from the block's own synthesis script (``make synth``) at the slow corner with the core clock of 888.9 ps, before placement, clock tree and hold buffers. They are the four units' shares of a synthesis of the whole block.

.. table:: Size after synthesis

   =====================  ============  ============  ============  =========
   Unit                   Flip-flops    Cells         SLVT cells    Plan
   =====================  ============  ============  ============  =========
   cse_ingress            302           1,073         67            1,000
   cse_sample_buffer      383           2,232         54            1,000
   cse_correlator         13,220        44,717        1,361         31,000
                                                                    and 4,400
                                                                    flip-flops
   cse_peak               789           3,987         276           2,500
   =====================  ============  ============  ============  =========

The array is above its plan for three reasons. The one-cycle loop needs a prefix adder in each lane, which finding R11 foresaw. The register-file delay adds its read multiplexer and row select for the power saving of section 4.7. The loop's timing takes the lanes' operand registers (2,108 flip-flops), the block sample registers (480) and the local reset and clear registers (125). Of the array's flip-flops, 6,144 are the lanes' accumulators and result registers, 3,937 the delay and its row select, 2,833 the registers in front of the lanes (with RA, RB and the estimator's sample) and about 310 the sweep, estimator and drain control. The sample buffer is above its plan because of the four-entry load buffer and the four read multiplexers.

9 Design Review Findings
========================

The findings that concern these units are answered as follows.

.. table:: Findings

   =====  ===================================================================
   ID     Answer
   =====  ===================================================================
   R1     two groups with a 128-step replica delay; windows end three cycles
          after their last sample when on time; the delay of 147 in the plan
          made groups A and B read one bank in 147 of 256 steps and was
          changed (sections 4.2, 4.3); latency assertion (section 7)
   R2     threshold and mask taken at the first drain cycle of each window
          (section 5.1)
   R5     drop rule with four waiting samples, sticky overrun and saturating
          drop count (section 2)
   R8     result register in every search lane and an eight-cycle drain
          within the 24-cycle budget (sections 4.9, 5.4)
   R9     estimator lanes follow the sweep and need no replica reads; ring
          reads of the replica memory use a cycle without an array read or
          group A's own read of the word (sections 4.8, 4.10)
   R10    replica writes refused while the sweep runs, search_enable is set
          or an estimator job is pending (section 4.10)
   R11    the lane's prefix adder is counted in section 8
   =====  ===================================================================

10 Verification
===============

The unit test ``tests/unit/array`` runs the four units and the clock generator together with the SRAM and clock gate models. ``generate.py`` writes the input of a case, the testbench logs every write, drain batch, peak event, partial correlation set, load sample, window access and status value, and ``check.py`` compares the log with the model. The cases are these.

.. table:: Unit test cases

   ==========  ================================================================
   Case        Content
   ==========  ================================================================
   workload    1,500 samples at 7.68 Msps, search from sample 100, planted
               windows, threshold and mask changes, four admissions, a load
               that waits for its symbol, a load that finds it overwritten,
               replica and candidate window reads, a refused replica write
   overload    700 samples 4 to 60 cycles apart, then 500 at 7.68 Msps, with
               drops, a load under a busy array, overrun_clear and admissions
   stopstart   search stopped and restarted twice, an admission while stopped,
               an accepted replica write, a window with I = -2^23 and a
               saturated metric
   limit       1,000 samples 128 cycles apart, with admissions and a load
   fast        1,500 samples 127 cycles apart, which must see drops
   reset       a core reset at sample 638 during a load and an estimator job,
               after which the whole case runs again from sample 0
   replica     search on throughout, 700 samples 128 cycles apart, 100 at
               7.68 Msps, 2,000 samples 4 cycles apart and 300 at 7.68 Msps,
               with five replica reads and a refused write at samples 400,
               1,200 and 2,400
   ==========  ================================================================

The checks are the 30 lane results of every drained window, the group and end of each window and the first window after each reset (255), the peak records and addresses in order, the partial correlations of each admission, the load samples or the overwritten outcome, the replica and candidate window data, the time from replica_request to replica_done of every replica access against the bound of section 4.10, the drop decision of every taken sample against array_next_end, that the written samples are the inputs in order less the dropped ones, drop_count, overrun, sample_count and newest_index, and in the workload and limit cases that every peak came from a window that ended on time. The RTL assertions of section 7 are active in every run.

The cases pass, in two-state and in four-state simulation. The workload case drained 1,245 windows and 642 peaks, all on time, with a largest latency of 23 cycles from the last sample's write to the capture of peak_valid. In the replica case the longest replica access took 248 core cycles from replica_request to replica_done. Each check was also seen to fail on a mutated copy of the RTL: a wrong operand sign in the lane, a delay of 127 steps, a lost saturation flag, no write forwarding, the estimator split at tap 128, a drop limit of 5, a group B offset of 127 taps (which the bank assertions stopped) and ring reads that wait for a cycle without an array read.
