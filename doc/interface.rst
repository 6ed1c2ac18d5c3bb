=====================================
Cell Search Engine Interface
=====================================

The engine is seen from outside through four interfaces on clk_core and clk_ring, the register ring, and the memory windows behind it. This document gives what is seen at the ports and registers, fully enough to verify from, for revision 2 of the register map. Section 10 gives where revision 1 differs. Unit arithmetic is given in the specification. Widths are in bits, addresses are word addresses, and numbers in hexadecimal carry a 0x prefix.

1 Ports
=======

The block has these ports. Every input and output has a register next to its pin, except the clocks, resets, test_mode and scan_en.

.. table:: Ports

   ==================  =====  ======  ===========  ==========================================
   Port                Dir    Width   Clock        Function
   ==================  =====  ======  ===========  ==========================================
   clk_core            in     1       (clock)      core clock, 1.125 GHz
   clk_ring            in     1       (clock)      register ring clock, 100 MHz
   clk_scan            in     1       (clock)      scan shift clock, 100 MHz
   rst_core_n          in     1       async        reset of the core, half and quarter domains
   rst_ring_n          in     1       async        reset of the ring domain
   test_mode           in     1       static       selects clk_scan and the reset ports directly
   scan_en             in     1       clk_scan     scan shift enable, low in functional mode
   scan_in             in     16      clk_scan     scan chain inputs
   scan_out            out    16      clk_scan     scan chain outputs
   sample_data         in     64      clk_core     two-antenna sample
   sample_valid        in     1       clk_core     sample strobe
   report_data         out    64      clk_core     report word
   report_valid        out    1       clk_core     report valid
   report_ready        in     1       clk_core     report ready
   llr_data            out    128     clk_core     LLR beat
   llr_valid           out    1       clk_core     LLR beat valid
   llr_ready           in     1       clk_core     LLR beat ready
   ring_in_data        in     8       clk_ring     ring byte in
   ring_in_frame       in     1       clk_ring     ring frame marker in
   ring_out_data       out    8       clk_ring     ring byte out
   ring_out_frame      out    1       clk_ring     ring frame marker out
   ==================  =====  ======  ===========  ==========================================

2 Readiness
===========

The engine is ready when the core domains have left reset and the hardware clear of the LLR and measurement memories has ended (section 8). While it is not ready, sample_valid is ignored, report_valid and llr_valid are low, and every ring access to this node is answered not ready. STATUS.engine_ready shows the state. The measurement clear takes 256 clk_quarter cycles, so the engine is ready 1,038 to 1,040 core cycles after rst_core_n rises. Its first sample is the one with sample_valid high at the 1,039th rising edge of clk_core after the rise, or at the 1,040th when the rise is too close to the first edge to be synchronized on it.

3 Sample Port
=============

A sample is taken in every clk_core cycle in which sample_valid is high and the engine is ready. The front end sends samples at least four core cycles apart. There is no backpressure.

The sample word holds both antennas as 16-bit two's complement values.

.. table:: Sample word

   =======  ====================
   Bits     Field
   =======  ====================
   15:0     antenna 0, in-phase
   31:16    antenna 0, quadrature
   47:32    antenna 1, in-phase
   63:48    antenna 1, quadrature
   =======  ====================

The n-th sample taken after the engine becomes ready has index n, counted from 0. Records carry the index modulo 4096. The first correlation window ends on sample 255.

A sample is dropped when it arrives while four samples already wait for the array, that is, while four written samples have no ended window yet. A dropped sample is not written and takes no index. Each drop sets the sticky STATUS.overrun flag and adds one to DROP_COUNT, which saturates at 0xFFFF. Both are cleared by a core reset. A write of CONTROL with overrun_clear set clears the flag and leaves DROP_COUNT unchanged. A write with overrun_clear and drop_count_clear both set clears the flag and DROP_COUNT together.

The flag and DROP_COUNT change once in each clk_quarter period, at the quarter edge that ends it, by the drops of that period. A clear is taken at the next quarter edge after the write is performed. If the period that ends at that edge holds a drop, the flag is set again, and a DROP_COUNT that is cleared takes that period's drops instead of zero. After a clear of both, the flag is therefore set exactly when DROP_COUNT is not zero, and a clear never hides a drop of its own period.

Drops after the host's last read of DROP_COUNT and before the quarter period in which the clear is taken are not reported. A host that needs every drop must read DROP_COUNT without clearing it and take the difference between reads, which counts every drop until DROP_COUNT saturates. The clear serves a host that measures the drops of an interval, and it lets counting resume after a long overload without a core reset.

4 Report Port
=============

A report word is offered with report_valid high and is held, unchanged, until a cycle in which report_ready is high. The port has a two-entry buffer, so report_ready goes only into registers. Reports leave in the order in which the scheduler makes them. The measurement report of a block always follows the cell report of that block.

Bits 63:60 give the report type.

.. table:: Report types

   ======  =====================
   Type    Report
   ======  =====================
   0x1     cell report
   0x2     measurement report
   0x3     drop report
   ======  =====================

A cell report is sent for every candidate whose block has been given its LLR slot, once its combining has started.

.. table:: Cell report (type 0x1)

   =======  =============================================================
   Bits     Field
   =======  =============================================================
   59:50    physical cell identity, 3 x N_ID1 + N_ID2 (0 to 1007)
   49:47    block index (3 least significant bits of the SS/PBCH block index)
   46:35    end sample index of the primary window, modulo 4096
   34:31    primary hypothesis (section 6.4)
   30:19    fractional frequency offset, signed, 2048 = 30 kHz
   18:3     secondary metric
   2:1      LLR slot that took the block
   0        1 if the slot combines across bursts
   =======  =============================================================

A measurement report is sent after each update of a measurement entry, with the entry's new contents.

.. table:: Measurement report (type 0x2)

   =======  =============================================================
   Bits     Field
   =======  =============================================================
   59:55    cell list entry (0 to 31)
   54:52    beam (block index)
   51:44    blocks counted, saturating at 255
   43:22    power sum, saturating
   21:0     quality sum, saturating
   =======  =============================================================

A drop report is sent for a candidate that is not taken through the chain. While the report port is stalled, a peak that must displace a held candidate (section 7.2) can be dropped without a report. It is counted in ADMIT_COUNT's dropped field.

.. table:: Drop report (type 0x3)

   =======  =============================================================
   Bits     Field
   =======  =============================================================
   59:48    end sample index, modulo 4096
   47:44    primary hypothesis
   43:28    primary metric
   27:26    reason: 0 too late at admission, 1 a symbol was overwritten in
            the chain, 2 candidate queue full
   25:0     zero
   =======  =============================================================

5 LLR Port
==========

An LLR slot is sent as 55 beats of 128 bits, a header and then 54 beats of LLRs, each beat held until a cycle with llr_ready high. The port has a two-entry buffer. Slots are sent one at a time. Of the closed slots, the one started first is sent first.

.. table:: LLR header beat

   =======  =============================================================
   Bits     Field
   =======  =============================================================
   9:0      physical cell identity
   19:10    frame number of the first burst in the slot, 0 if unknown
   20       1 if the frame number is known (the cell's frame phase was given)
   24:21    bursts combined
   32:25    blocks combined
   34:33    slot
   127:35   zero
   =======  =============================================================

LLR i (0 to 863) is the combined soft value of bit i of the rate-matched broadcast-channel codeword, after descrambling by the cell identity and block index (3GPP TS 38.211, section 7.3.3.1). It stands in beat 1 + i / 16, bits 8(i mod 16) + 7 down to 8(i mod 16), as a signed 8-bit value that saturates at +127 and -127. A positive value favours bit value 0.

6 Register Ring
===============

6.1 Frames
----------

The ring is a byte-serial daisy chain on clk_ring. A frame is 13 bytes, with ring_in_frame high for every byte, and frames are separated by at least one cycle with the marker low. The node forwards every byte with one register delay. It changes only byte 0 of a frame that is not for it, and only bytes 1, 4 to 11 and 12 of a frame that is for it. The node never starts a frame of its own.

.. table:: Frame

   =======  =============================================================
   Byte     Field
   =======  =============================================================
   0        hop count. A frame whose hop count is 0 on arrival is for this
            node. Every node forwards byte 0 less one (0 leaves as 0xFF).
   1        bits 7:6 command (0 write, 1 read, 2 poll), bits 5:0 tag
   2, 3     word address, most significant byte first
   4 to 11  data, most significant byte first
   12       status, sent as 0x00 by the host and written by the node
   =======  =============================================================

6.2 Commands
------------

A write carries its address and data. A read carries its address, and its data bytes are not used. Both are answered in their own frame with the status accepted, not ready, refused or error, and nothing is done unless the status is accepted. A poll collects the data of the last accepted read: the node writes the read's tag into bits 5:0 of byte 1, the data into bytes 4 to 11, and the status data valid. While the read is still crossing, a poll is answered pending, and while the engine is not ready, not ready. A poll after the data has been collected, or with no read made, is answered no read.

.. table:: Status byte

   ======  ============  ==============================================================
   Code    Name          Meaning
   ======  ============  ==============================================================
   0x01    accepted      write or read taken; it is performed exactly once
   0x02    data valid    poll: bytes 4 to 11 hold the read data of the tag in byte 1
   0x03    not ready     engine not ready, or an access is still in flight or uncollected
   0x04    pending       poll: the read is still crossing
   0x05    refused       write to a read-only register, or a replica write while the
                         search runs
   0x06    error         unknown command or unmapped address
   0x07    no read       poll with no read data to collect
   ======  ============  ==============================================================

Only one access is in flight at a time. A write or read is accepted only when the previous access has been performed and, for a read, its data collected by a poll. Accesses are therefore performed in the order in which they are accepted. A write is performed in the quarter domain a few ring cycles after its frame. A read returns the value at the time it is performed.

6.3 Register Map
----------------

Registers are 64 bits wide. Bits not named read as zero and are ignored on write.

.. table:: Registers

   =======  ===============  ====  ===========  =============================================
   Address  Name             Type  Reset        Fields
   =======  ===============  ====  ===========  =============================================
   0x0000   IDENTITY         RO    0x0C5E0002   15:0 revision (2); 31:16 block code (0x0C5E)
   0x0001   CONTROL          RW    0            0 search_enable; 1 overrun_clear (reads 0,
                                                a write of 1 clears STATUS.overrun);
                                                2 drop_count_clear (reads 0, a write of 1
                                                with bit 1 also clears DROP_COUNT, section 3)
   0x0002   STATUS           RO    0            0 engine_ready; 1 search_running; 2 overrun;
                                                3 chain_busy
   0x0003   THRESHOLD        RW    0xFFFF       15:0 primary metric threshold
   0x0004   HYPOTHESIS_MASK  RW    0x7FFF       14:0 one bit per primary hypothesis
   0x0005   BURST_PERIOD     RW    153600       23:0 burst period in samples
   0x0006   SEARCH_WINDOW    RW    0            23:0 samples at the start of each burst
                                                period in which peaks are taken (0: all)
   0x0007   COMBINE_PERIOD   RW    1            3:0 bursts combined in a slot when the frame
                                                number is known (0 acts as 1)
   0x0008   PEAK_HOLD        RW    8            7:0 samples for which a peak raises the
                                                threshold (section 7.2)
   0x0009   FRAME_PHASE      WO    (none)       4:0 cell list entry; 14:5 frame phase;
                                                15 valid (section 7.4)
   0x000A   DROP_COUNT       RO    0            15:0 samples dropped, saturating (section 3)
   0x000B   SAMPLE_COUNT     RO    0            23:0 samples written (dropped ones are not
                                                counted)
   0x000C   ADMIT_COUNT      RO    0            15:0 candidates admitted; 31:16 dropped
                                                (both wrap)
   0x000D   BURST_COUNT      RO    0            15:0 burst periods ended (wraps)
   =======  ===============  ====  ===========  =============================================

A driver must check the block code in bits 31:16 of IDENTITY and read the revision from bits 15:0. It must not compare the whole word, which differs between revisions (section 10). drop_count_clear without overrun_clear has no effect.

6.4 Memory Windows
------------------

Four memories are mapped into the address space.

.. table:: Memory windows

   ===============  =================  ====  ======================================================
   Addresses        Memory             Type  Word
   ===============  =================  ====  ======================================================
   0x1000 - 0x10FF  replicas           RW    tap k at 0x1000 + k; bit 2h is the in-phase sign and
                                             bit 2h+1 the quadrature sign of hypothesis h, 1 for
                                             negative; bits 63:30 read as zero and are ignored
                                             on write. Writes are refused while the search runs.
   0x2000 - 0x21FF  peak candidates    RO    address bit 8 selects the bank; bits 33:0 a record
   0x3000 - 0x30FF  measurements       RW    entry 8 x (cell list entry) + beam
   0x4000 - 0x407F  cell list          RW    section 7.4
   ===============  =================  ====  ======================================================

Hypothesis h (0 to 14) is the primary sequence N_ID2 = h / 5 at the frequency offset (h mod 5 - 2) x 15 kHz. The replicas are computed by the host, and the engine only takes their signs. Sign quantization biases the fractional offset estimate by up to 2.5 kHz, and the estimator removes the bias with a fixed table for each hypothesis. The table holds for replicas made as the reference model's replica generator makes them (the useful part of the primary symbol at unit amplitude, rotated by the hypothesis offset), which the host must therefore use.

BURST_PERIOD must be at least 512 and PEAK_HOLD at most 251. A read of FRAME_PHASE returns zero.

A candidate record holds the primary metric in bits 15:0, the end sample index in bits 27:16, the hypothesis in bits 31:28, bit 32 set when the metric saturated, and bit 33 set when group B ended the window. A measurement entry holds the quality sum in bits 21:0, the power sum in bits 43:22, the block count in bits 51:44, and zero above.

7 Engine Operation
==================

7.1 Search
----------

Setting CONTROL.search_enable starts the array on the next window, and clearing it stops the array after the window in progress. STATUS.search_running is high from the start of the first window to the end of the last, and also while the array sweeps for an admitted candidate's estimator lanes with the search stopped. For every sample n from 255 on, the array ends the window of samples n - 255 to n for all 15 hypotheses on both antennas, and the peak unit forms the primary metric of each hypothesis (specification, correlator array). A window's candidate is chosen as section 7.2 gives. Stopping the search needs samples to arrive, because the window in progress ends only on its newest sample.

7.2 Peak Hold
-------------

A correlation peak spreads over several windows, so the engine raises its threshold for a while after each candidate. It keeps one effective threshold for each primary sequence N_ID2 (hypotheses 0 to 4, 5 to 9 and 10 to 14). In a window, a hypothesis takes part when its HYPOTHESIS_MASK bit is set and its metric exceeds the effective threshold of its own primary sequence. The largest metric among those, the lowest hypothesis on a tie, becomes a candidate.

After a candidate of primary sequence s, the effective threshold of s becomes that candidate's metric for the windows that end on the next PEAK_HOLD samples (windows e + 1 to e + PEAK_HOLD after a candidate in window e, however late they end), so that only a larger metric of s nearby replaces it, and then returns to THRESHOLD. A candidate never raises the threshold of another primary sequence. The thresholds and the mask are taken when the peak unit starts to drain a window, so a change applies from the next window, one sample later. For each primary sequence, only the candidate that is not replaced within the hold goes to admission.

Two cells of one primary sequence whose blocks end within PEAK_HOLD samples of each other give one peak, because the array cannot tell the later block from a delayed path of the earlier one. Only the larger peak becomes a candidate, so the weaker cell is not served in such a burst. Cells of different primary sequences are held apart and are both candidates however close their blocks lie.

7.3 Admission
-------------

Candidates wait in a queue of eight. The chain takes one candidate at a time. When it is free, the scheduler admits the waiting candidate whose timing was served longest ago, and among equals the one with the largest metric. Two candidates have the same timing when their primary sequences are equal and their end indices modulo BURST_PERIOD lie within 8 samples of each other. A candidate is admitted only while at most 256 samples have been written after its end sample, and one that waits longer is dropped with reason 0. While the chain is free, a candidate that enters the queue waits for the candidates of other primary sequences that are in their peak holds at that moment, until they leave their holds, so that candidates of blocks that overlap are chosen together. A hold ends when PEAK_HOLD + 5 samples have been written after the held candidate's end sample, or earlier when a later peak of its sequence displaces it, and every admission ends the wait. No candidate waits once a waiting candidate has 224 samples written after its end sample. Two candidates of different primary sequences whose end samples are d samples apart are therefore chosen together when d is 0, or when d is at most PEAK_HOLD + 4 and at most 219 - PEAK_HOLD (12 at PEAK_HOLD 8). A candidate that enters the queue while the chain is busy and is then dropped with reason 0 is kept in a turn list of four timings until its timing is admitted or until the second burst end after the drop. The list is not used while BURST_PERIOD is 0. At 7.68 Msps the chain is free for the next choice at most 925 samples after the end sample of the candidate that it takes, so it can refuse a candidate that ends less than 669 samples after that one. In a later choice, a candidate yields when a listed timing of another candidate ends at most 675 samples after it, modulo BURST_PERIOD, and was served longer ago than the candidate's own timing. The 675 samples cover the 668 and the 7 samples by which a timing can move between bursts. A candidate that yields is not admitted, takes part in no later choice, and is dropped with reason 0 once its age passes 256. A candidate that arrives to a full queue is dropped with reason 2, unless its metric is larger than the smallest in the queue, which is then dropped in its place.

Two cells whose blocks overlap in every burst are therefore served in turn, one in each burst, when their primary sequences differ. For example, cells 400 and 599 (N_ID2 1 and 2) with blocks 5 samples apart are served in alternate bursts, the stronger first. When the blocks end farther apart than a wait can bridge, the cell whose block ends first is served first. A candidate never yields to a listed timing that ends more than 675 samples after it, so a cell whose chain refuses no other block is served in every burst, for example a cell whose block ends 700 samples before an overlapping pair.

The turn rule holds for input at 7.68 Msps or slower, while the LLR port and the report port keep up with the chain (Chain Unit Specification, section 5.3). The chain's steps after symbol 2 take a fixed number of core cycles, so faster input makes it longer in samples. At one sample every 128 core cycles it is free up to 979 samples after the end sample, and 952 to 968 were measured. Two overlapping cells whose blocks end 676 to 722 samples apart are then not served in turn whenever the chain, running for the earlier cell, refuses the later block: the cell whose block ends later is dropped with reason 0 in every burst. At that rate cells 599 and 400 with blocks 690 samples apart lost cell 400 in all five bursts of a simulation, and with blocks 700 or 715 samples apart both were served in every burst.

7.4 Cell List and Combining
---------------------------

Entries 0 to 31 of the cell list are the tracked cells, and entries 32 to 127 hold the scheduler's service record (specification, scheduler). A tracked cell entry holds these fields.

.. table:: Tracked cell entry

   =======  ==============================================================
   Bits     Field
   =======  ==============================================================
   0        valid
   10:1     physical cell identity
   11       frame phase valid
   21:12    frame phase
   33:22    last end sample index
   49:34    burst counter of the last block served
   51:50    LLR slot
   52       LLR slot assigned
   63:53    zero
   =======  ==============================================================

A new cell identity takes the lowest free entry. When all 32 are taken, the cell is reported with no measurement. The burst counter counts ended burst periods from reset. Once the host has written a cell's frame phase p with FRAME_PHASE, the frame number of the burst with counter b is taken as (p + 2b) mod 1024. FRAME_PHASE updates only those two fields, in order with the scheduler's own updates. A ring write stores all 64 bits. An update by the scheduler writes bits 63:53 as zero.

Blocks of one burst of one cell are always combined in one slot. Without a frame phase, a slot holds one burst and is sent when the burst period ends. With a frame phase, a slot combines COMBINE_PERIOD bursts, each corrected by the codeword difference between its frame number and the slot's first, and is then sent. When a fifth cell needs a slot and none is free, the oldest filling slot is closed and sent, unless a slot is already closed or being sent, and the block waits for a free slot. A fifth cell therefore sends at most one filling slot early, and the other slots go on filling.

8 Resets
========

A core reset (rst_core_n low) resets the core, half and quarter domains together. Samples, candidates, the chain, queued reports and LLR beats are lost, and the registers return to their reset values. The replica memory and the cell list keep their contents. After the release, the hardware writes zero to LLR memory words 0 to 431 and to all 256 measurement entries, and the engine is not ready until this clear has ended. The ring node keeps running and answers not ready meanwhile.

A ring reset (rst_ring_n low) resets the ring node alone. Frames in flight are lost, and ring_out_frame is low while the reset is held. The node leaves reset two clk_ring cycles after rst_ring_n rises, and a frame may start in that cycle or later. The core domains keep running. An access in flight when either reset starts is performed exactly once or not at all, never with a changed address or data, and a read's data is lost.

9 Shared Resources
==================

Requests can meet on these resources. The table gives the outcome.

.. table:: Shared resources

   ======================  ===================================  ==========================================================
   Resource                Requesters                           Outcome
   ======================  ===================================  ==========================================================
   sample buffer bank      ingress write, group A, group B,     the ingress write is performed, and the array waits one
                           estimator lanes, transform loads     cycle if it needed that bank; the groups and the estimator
                                                                lanes never need one bank together; loads take free cycles
   replica memory          array, ring read, ring write         the array first; a ring read takes its word from group
                                                                A's own read of that word or a cycle in which the array
                                                                does not read, so it is performed within 256 core cycles
                                                                of reaching the array at every sample spacing; a ring
                                                                write is refused while the search runs
   peak candidate banks    peak unit, ring read                 the peak unit first; the read waits for a free cycle
   LLR memory              clear, channel store, combining,     clear before all else, then the channel store, then
                           slot output                          combining, then output
   measurement memory      clear, update, ring access           clear first; updates and ring accesses in arrival order,
                                                                each read, add and write whole, so none is lost
   cell list               scheduler, ring access,              serialized, each operation whole; operations that wait
                           FRAME_PHASE                          together are taken in the order ring access, update,
                                                                search, service record, look-up; FRAME_PHASE changes
                                                                two fields only
   report port             cell, measurement and drop reports   in the order made
   ring crossing           ring accesses                        one at a time, in accepted order
   ======================  ===================================  ==========================================================

10 Revision Differences
=======================

Revision 2 lets the host clear DROP_COUNT without a core reset, which would also clear the measurements, the combining slots and the peak hold. It is the only change from revision 1, and it adds no register. A driver written for revision 1 never sets CONTROL bit 2, so its flag and counts behave the same on revision 2. The revisions differ only as the table gives.

.. table:: Revision differences

   ===========================  ===============================  ===============================
   Item                         Revision 1                       Revision 2
   ===========================  ===============================  ===============================
   IDENTITY                     0x0C5E0001                       0x0C5E0002
   CONTROL bit 2                not used, reads 0, ignored on    drop_count_clear, reads 0
                                write
   write of CONTROL with bits   clears STATUS.overrun, leaves    clears STATUS.overrun and
   1 and 2 set                  DROP_COUNT unchanged             DROP_COUNT
   DROP_COUNT cleared by        core reset                       core reset, or the write above
   ===========================  ===============================  ===============================
