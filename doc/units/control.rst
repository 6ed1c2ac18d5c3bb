=====================================
Control Unit Specification
=====================================

The control units are the scheduler (``cse_scheduler``), the measurement engine (``cse_measure``) and the register block (``cse_regs``) on clk_quarter, the ring node (``cse_ring_node``) on clk_ring, and the report port (``cse_report_port``) on clk_core. The scheduler takes peak events from the peak unit, holds and queues candidates, admits them one at a time into the half-domain chain, keeps the cell list, decides how each broadcast-channel block is combined and when an LLR slot is sent, and makes the reports. The measurement engine accumulates block power and quality for each cell and beam. The register block and the ring node carry register accesses between the ring and the quarter domain. The report port passes report words to the pins.

What is seen at the ports and registers is given in the Cell Search Engine Interface document, and this document does not repeat it. The bit-accurate model is ``model/cse_model/scheduler.py``.

1 Units and Clocks
==================

The units, their clocks and their module files are these.

.. table:: Control units

   ====================  ===========  ==================================================
   Module                Clock        Function
   ====================  ===========  ==================================================
   cse_scheduler         clk_quarter  peak hold, candidate queue, admission, cell list,
                                      slot decisions, burst counter, report order
   cse_measure           clk_quarter  measurement memory, clear, update, ring access
   cse_regs              clk_quarter  register map, memory windows, crossing, readiness
   cse_ring_node         clk_ring     frames, status decisions, crossing request side
   cse_report_port       clk_core     two-entry output buffer, report pins
   ====================  ===========  ==================================================

Every register has a synchronous active-high reset, except the crossing's holding registers in the ring node (the access and the read data) and the SRAM output registers. A quarter-domain output is a register output, or a fixed selection of register outputs, so it changes only at quarter edges. Every input that the scheduler takes from the core and half domains is registered at the first quarter edge and used from that register, because those paths are timed at the core period. An event input (peak_valid, the chain pulses, send_done, report_taken) is high for exactly one quarter period, so it is seen at exactly one quarter edge.

2 Scheduler
===========

2.1 Burst Counter
-----------------

The scheduler keeps the burst position p, the number of samples taken in the current burst period, and the burst count B, the number of burst periods ended since reset. At every quarter edge the number of new samples is the difference of the two low bits of sample_count against their value at the previous edge (0 to 3). With d new samples and period P = BURST_PERIOD, p + d is compared with P. When it reaches P, p becomes p + d - P, B is incremented (16 bits, wrapping) and the burst ends. A BURST_PERIOD of 0 stops the counter, and p then counts modulo 2^24. BURST_PERIOD must be at least 512 for the timing arithmetic below. A write of a smaller period than p ends one burst at every quarter edge until p is below the period.

2.2 Candidate Timing
--------------------

A peak record carries its end sample e (12 bits). Its age is a = (newest_index - e) mod 4096, the number of samples written after it. Its timing is its burst position, t = p - 1 - a, plus P when that is negative (the sample then lies in the previous burst period). With P = 0 the timing is p - 1 - a modulo 2^24. Two timings match when their 24-bit difference lies in -7 to +7, which is the "within 8 samples" of the interface. The burst period boundary is not wrapped in this comparison, so two timings within 8 samples of each other across the boundary do not match.

2.3 Peak Hold and Search Window
-------------------------------

A peak whose timing is not below SEARCH_WINDOW is ignored when SEARCH_WINDOW is not zero. The scheduler keeps one held candidate H_s for each primary sequence s = hypothesis / 5 (0 to 2), and a peak meets only the held candidate of its own sequence. A peak of one sequence therefore never replaces, releases or raises the threshold of another.

The rules for a peak of sequence s, end e and metric m, with a held candidate H_s of end e_H and metric m_H, are these.

.. table:: Peak hold decisions

   ==========================================  ===========================================
   Condition                                   Outcome
   ==========================================  ===========================================
   no held candidate of sequence s             the peak becomes H_s
   (e - e_H) mod 4096 <= PEAK_HOLD, m > m_H    the peak replaces H_s, and H_s is not
                                               reported
   (e - e_H) mod 4096 <= PEAK_HOLD, m <= m_H   the peak is ignored
   (e - e_H) mod 4096 > PEAK_HOLD              H_s goes to the queue and the peak becomes
                                               H_s
   (newest_index - e_H) mod 4096 >             H_s goes to the queue
   PEAK_HOLD + 4, at a quarter edge without
   a peak of sequence s
   ==========================================  ===========================================

peak_threshold holds three 16-bit thresholds, sequence s in bits 16s + 15 to 16s. They are formed for the window that ends next, n, which the peak unit passes on from the array's array_next_end in window_next_end, a core register loaded only at quarter edges. The scheduler drives the field of sequence s with m_H of H_s while (n - e_H) mod 4096 <= PEAK_HOLD, and with THRESHOLD otherwise, so windows e_H + 1 to e_H + PEAK_HOLD compare sequence s against m_H and window e_H + PEAK_HOLD + 1 against THRESHOLD, however late the windows end. The array names the next window at least 127 core cycles before that window ends and moves on one cycle before it ends, and a new value reaches peak_threshold 9 to 12 core cycles after it moves, so the thresholds that the peak unit takes at the first drain cycle, one cycle after the window ends, are those of the drained window. peak_mask is HYPOTHESIS_MASK. Both are registers. The peak unit takes them when it starts to drain a window, so windows drained before the update still compare against the previous thresholds, and the scheduler's own comparison above removes the smaller peaks that they give. This answers finding R2: a change applies from the next window, and no window waits for it.

The release margin of 4 samples covers the most written samples that can wait for the array (the drop rule of the ingress), so the last window of the hold has been drained, with m_H as its threshold, and its peak has reached the scheduler when H_s is released. A peak hold above 251 samples therefore releases every held candidate after the admission limit of section 2.5, and it is dropped as late.

A peak is captured at the first quarter edge, its timing, window test and primary sequence are registered at the second, and the hold decision is made at the third. The hold compares end samples and metrics, so the two cycles change no outcome.

A held candidate passes to the queue through a one-entry insertion register, one release per quarter cycle. When several are due at one edge, a candidate displaced by a new peak goes first, so that the peak is kept, and then the expired ones, the lowest sequence first. Expired candidates are also held back while an admission choice holds the queue (section 2.5), and an admission does not start in a cycle with a release. A choice holds the queue for at most about 20 quarter cycles (eight to visit the entries, the turn test, the check, and the record write behind at most one ring operation), about half a sample period, and a window gives at most one peak, so the register is free for the one displacement that can come during a choice. The delays are a few quarter cycles, far inside the admission limit. The register stays busy for longer only while a full queue waits for the drop report register (section 2.8). If H_s must be released for a new peak while the insertion register is busy, the new peak is dropped without a report and counted in ADMIT_COUNT's dropped field. This happens only while the report port is stalled.

Two cells of one primary sequence whose blocks end within PEAK_HOLD samples of each other share H_s, and only the larger peak is held and queued. The array cannot tell the later block from a delayed path of the earlier cell, because both match the same primary sequence, so this limit is kept. Cells of different primary sequences are held separately and both reach the queue.

2.4 Candidate Queue
-------------------

The queue has eight entries. An entry holds the end sample (12 bits), the hypothesis (4), the metric (16), the timing (24), the lookup result (looked-up flag, served flag, 8-bit service stamp), and for the turn list (section 2.5) the blocked flag and the yielded flag. The entry's primary sequence is its hypothesis / 5.

A candidate from the insertion register takes the lowest free entry. When all eight are taken, the entry with the smallest metric (the lowest index on a tie) is found. If the new metric is larger, that entry is dropped with reason 2 and the new candidate takes its place. Otherwise the new candidate is dropped with reason 2.

At every quarter edge the lowest-numbered entry whose age exceeds 256 samples is dropped with reason 0, when the drop report register is free and no insertion is made in that cycle. Ages are compared for all eight entries in parallel and registered, and an entry written in the previous cycle is not taken from that register.

2.5 Service Record and Admission
--------------------------------

Cell list words 32 to 127 hold the service record, a circular log of the 96 latest admissions. A write pointer and a count of words written since reset (saturating at 96) are registers. After a core reset the count and the sequence number are zero and the pointer is at word 32, so words left from before the reset are not used. Each word has this layout.

.. table:: Service record word

   =======  ==============================================================
   Bits     Field
   =======  ==============================================================
   23:0     timing of the admitted candidate (section 2.2)
   31:24    admission sequence number, counting admissions modulo 256
   33:32    primary sequence of the admitted candidate (hypothesis / 5)
   63:34    zero
   =======  ==============================================================

A word and a candidate have the same timing when the word's primary sequence equals the candidate's and the two timings match (section 2.2). The lookup of a queued candidate reads the record from the newest word back, over the count, and stops at the first word with the same timing. Its stamp is that word's sequence number. A candidate with no such word has never been served. The lookup engine looks up one entry at a time, the lowest entry that is not looked up. Every admission clears all looked-up flags, so every waiting candidate is looked up again against the new record. A lookup of an entry that is dropped or replaced while it runs is discarded.

Admission starts when the chain is free (the scheduler's own chain state is idle and the registered chain_busy is low), the queue is not empty, every valid entry is looked up, the lookup engine is idle and the admission does not wait (below). The scheduler then visits the eight entries in eight quarter cycles and keeps the best by this key, larger first:

1. admissions since the timing was last served, (sequence - stamp) mod 256, or 256 for a timing never served;
2. the metric;
3. the lower entry index.

The chosen candidate is admitted only if its age is at most 256, which is the limit of finding R3. Otherwise it is dropped with reason 0 and the choice is made again. While a choice is made, no entry is inserted, replaced or expired.

When a candidate enters the queue, the scheduler marks the other primary sequences whose holds have a candidate at that moment (section 2.3). A mark is cleared when its hold releases its candidate to the queue, by age or by displacement, and all marks are cleared at an admission. A larger peak that replaces the held candidate within the hold keeps the mark. Admission waits while a mark is set, unless a queued candidate has an age of 224 or more. The three marks and the wait are registers. The insertion is made up to 20 core cycles after the write of the newest sample, and the peak of that sample's window is held no earlier than 28 core cycles after it, so the marks take the holds of the windows before the newest one, as the model does, and a peak that is held while the lookups run is not waited for. An insertion is later only behind a choice, which ends in an admission unless its candidate passed the admission limit during the choice, and the marks then lapse with their holds long before the chain is free again. A held candidate enters the queue PEAK_HOLD + 5 samples after its end sample, so two candidates of different primary sequences whose end samples are d samples apart are chosen together when d is 0, or when d is at most PEAK_HOLD + 4 and at most 219 - PEAK_HOLD (12 at PEAK_HOLD 8). The 32 samples between the wait limit and the admission limit cover the lookups of a full queue (eight of at most 99 quarter cycles each, and meanwhile at most one ring access of 5 quarter cycles per ring frame), the insertion and the choice, at most about 930 quarter cycles (3,720 core cycles). That is 26 sample periods at 7.68 Msps and 30 at the array's highest rate of one sample every 128 core cycles. The wait delays no chain end, because the chain ends at a fixed time after the end sample (Chain Unit Specification, section 5.3).

An admission drives admit_valid for one quarter period with admit_end_index and admit_hypothesis (both held until the next admission), writes the record word at the write pointer, advances the pointer, the count and the sequence number, increments ADMIT_COUNT's admitted field, and takes the candidate's burst as b = B - 1 when t >= p and b = B otherwise (section 2.1).

A candidate whose choice is made while the chain is free can still lose every burst to a block that ends earlier, because the earlier candidate is admitted before the later one reaches the queue. The turn list keeps the timings that were refused in this way, so that the earlier candidate yields to them in the next burst. A candidate that enters the queue while the chain state is not idle is marked as blocked. When a blocked candidate is dropped with reason 0, the entry of the turn list with the same timing takes its timing, primary sequence and lookup result, and its period bit is cleared. Without such an entry the lowest free entry is written, and with none free the drop is not entered. The list has four entries, which are registers, in this layout.

.. table:: Turn list entry

   ========  =====  ==============================================================
   Field     Bits   Content
   ========  =====  ==============================================================
   valid     1      entry in use
   primary   2      primary sequence of the refused candidate
   timing    24     timing of the refused candidate
   served    1      the timing was found in the service record at its lookup
   stamp     8      sequence number of that record word
   period    1      a burst has ended since the entry was written
   ========  =====  ==============================================================

At the end of a burst period, entries whose period bit is set are cleared and the bit is set in the others, so an entry lasts one or two burst ends. An admission clears every entry with the admitted timing. With BURST_PERIOD 0 no entry is written.

After the eight entries are visited, one more quarter cycle compares the best candidate with the turn list. The candidate yields when an entry of another timing lies at most 675 samples after it, (entry timing - candidate timing) mod BURST_PERIOD <= 675, and the timing of that entry was served longer ago than the candidate's, by the first field of the key (256 for a timing never served). A candidate that yields is not admitted. It stays in the queue, takes part in no later choice and is dropped with reason 0 when its age passes 256, and the choice is then made again among the other entries. No candidate yields while BURST_PERIOD is 0.

The bound of 675 samples follows from the chain. At 7.68 Msps the chain is free, and the next choice compares ages, by the write of sample c + 924.5 after the admitted end sample c (Chain Unit Specification, section 5.3), which the scheduler takes as c + 925 (CHAIN_SPAN). A candidate admitted at c can therefore keep the chain busy past the admission limit of a timing that ends less than 925 - 256 = 669 samples after c. The listed timing comes from an earlier burst and can move by up to 7 samples, the tolerance of one timing (section 2.2), so the bound is 668 + 7 = 675. The yield depends only on the two timings, whichever candidate was in the chain when the listed one was refused. The chain ends earlier for a block of low i_SSB and a short answer of the scheduler, at c + 901 in the testbench, so a candidate about 645 to 675 samples before a listed timing can yield although its chain would not have refused that timing, and it then loses that burst.

The bound holds for input at 7.68 Msps or slower, while no block waits for a free LLR slot or behind the send of its slot and the report port takes the cell and measurement reports in time (Chain Unit Specification, section 5.3). Faster input makes the chain longer in samples, up to c + 978.8 at one sample every 128 core cycles. Two overlapping cells whose blocks end more than 675 samples apart, and at most 722, are then not served in turn when the chain refuses the later block, because the earlier candidate does not yield to it, so the later cell is dropped in every burst (Cell Search Engine Interface, section 7.3). A longer bound would make a cell that ends about 700 samples before an overlapping pair yield at 7.68 Msps, where its chain refuses neither.

These rules answer the starvation case of two cells whose blocks overlap in every burst. With metric order the stronger cell is admitted in every burst. With the record, the weaker cell's timing has never been served (or was served longer ago) once the stronger one is served, so the two alternate from burst to burst when they wait together. Cells 400 and 599 (N_ID2 1 and 2) with blocks 5 samples apart reach the queue through separate holds 5 samples apart. With the chain free, 400's candidate waits for 599's, and the primary sequence in the record keeps their timings apart, so they alternate too, the stronger first. When the blocks end farther apart than a wait can bridge, the later candidate is refused while the earlier one's chain runs, and the earlier candidate yields to it in the next burst, so the two again alternate, the earlier first. Of several blocks that overlap in this way, each yields to the ones after it that were served longer ago. A refused timing that does not come again makes the candidates up to 675 samples before it yield in at most two bursts. A candidate that ends more than 675 samples before every listed timing is served whenever the chain is free, so a cell whose block ends before an overlapping pair keeps its bursts while the pair alternates behind it. Two cells of one primary sequence within PEAK_HOLD samples are one candidate (section 2.3) and are not served in turn.

2.6 Cell List
-------------

Cell list words 0 to 31 are the tracked cells, in the layout of the interface document, section 7.4. The scheduler owns the memory (one fakeram7_128x64) and serves one operation at a time. An operation is never interrupted.

.. table:: Cell list operations

   =============  ======================================================  ===============
   Operation      Function                                                Quarter cycles
   =============  ======================================================  ===============
   ring read      read one word for the register block                    4
   ring write     write one word                                          2
   frame phase    read the entry, replace bits 21:11, write it            5
   search         read words 0 to 31, find the cell or the lowest free    up to 35
   update         read the entry, write the scheduler's fields            5
   record         write one service record word                           2
   lookup         read the record from the newest word back               up to 99
   =============  ======================================================  ===============

When several operations wait, they are started in the order ring access (read, write or frame phase), update, search, record, lookup. A ring access waits at most for one lookup (99 quarter cycles, 352 ns). The frame phase operation changes bits 21:11 only, and the update keeps bits 21:11 as it reads them, so neither loses the other's fields. Writes of the host into words 32 to 127 change the service record, and a lookup takes them as they are.

The search reads words 0 to 31 in order. The first valid word with the cell identity is the cell's entry. Without one, the lowest word whose valid bit is clear is taken as a new entry. Without a free word the cell has no entry, and it gets a cell report but no measurement.

The update of a found entry keeps the valid bit, the identity and bits 21:11, and writes the end sample, the burst b, the slot and the slot-assigned bit. A new entry is written with valid 1, the identity, a clear frame phase, the end sample, b, the slot and the assigned bit. The slot field records the slot of the cell's latest block, and it is not cleared when that slot is sent.

2.7 Chain, Slots and Combining
------------------------------

The chain state goes from idle to running at an admission. cell_valid stores cell_id, cell_metric and cell_offset. block_valid stores block_index, block_power and block_quality, and starts the block sequence:

1. search of the cell list;
2. slot decision (below), which may wait for a free slot;
3. update of the entry (a found or new entry only);
4. combine_valid for one quarter period;
5. cell report;
6. measure_valid with entry 8 x (cell list entry) + block_index, when the cell has an entry;
7. measurement report, forwarded from the measurement engine.

The chain state returns to idle at chain_done after this sequence. chain_dropped in the running state gives a drop report with reason 1 for the admitted candidate, and the chain state returns to idle.

Each of the four slots has a state (free, filling, closed, sending), the cell identity (10 bits), a known flag, the reference frame and the latest frame (10 bits each), a burst count (4 bits) and the latest burst (16 bits). An age order among the slots records the order in which they were started.

For a block of cell c in burst b, the frame phase (valid k and phase q) is taken from the cell's entry as the search found it (none for a new entry or a cell without one), and the frame number is f = (q + 2b) mod 1024 when k is set. With CP = COMBINE_PERIOD (0 acts as 1), the slot decision is the first row that applies.

.. table:: Slot decisions

   ===========================================================  ==============================================
   Condition                                                    Outcome
   ===========================================================  ==============================================
   a filling slot of cell c has latest burst b                  combine into it
   a filling slot of cell c is known, k is set, bursts < CP     combine into it, bursts + 1, latest burst b,
                                                                latest frame f
   a filling slot of cell c exists otherwise                    close it, then as the rows below
   a free slot exists                                           start the lowest free slot: known k, reference
                                                                and latest frame f (0 if k is clear), bursts 1
   no free slot, and no slot closed or sending                  close the oldest filling slot, and wait until a
                                                                slot is free
   no free slot otherwise                                       wait until a slot is free
   ===========================================================  ==============================================

The decision waits in the chain's slot state, and a slot that is already closed or sending becomes free without another eviction. A fifth cell therefore closes at most one filling slot, and a slot that combines across bursts is not cut short while another slot is on its way out.

The combine command gives combine_slot, combine_first (1 when the slot is started), combine_known (the slot's known flag), combine_reference_frame (the slot's reference frame), combine_frame (the slot's latest frame) and combine_correct (known, and latest frame differs from reference frame). The cell report's combining bit is the slot's known flag when CP is above 1.

At the end of every burst period each filling slot that is not known, or whose burst count has reached CP, is closed. A closed slot waits to be sent. The scheduler sends one slot at a time, the oldest closed slot first: send_valid for one quarter period with send_slot, then the slot is sending until send_done, when it becomes free. A block that arrives after its burst has ended finds its slot closed and starts a new one.

2.8 Reports
-----------

Reports leave through one output register that drives report_request and report_word. It is loaded when empty, and emptied at the quarter edge that sees report_taken. The chain's reports (cell, measurement, chain drop) are loaded ahead of a queue drop report, which waits in a one-entry drop report register. Because the measurement update is started only after the cell report is loaded, the measurement report of a block always follows its cell report.

Every dropped candidate (reasons 0, 1, 2 and the unreported drop of section 2.3) increments ADMIT_COUNT's dropped field. Both fields of ADMIT_COUNT and BURST_COUNT wrap at 65536.

2.9 Memory and Pipeline
-----------------------

The cell list SRAM inputs (enable, write, address, write data) are driven by registers. Read data appears in the cycle after the read and is registered before any comparison, so a read issued by the operation sequencer at edge n is used at edge n + 3. Scans issue one read per quarter cycle and stop issuing at the first match, with the reads in flight discarded.

The longest quarter-domain path is the timing arithmetic at peak intake: a 12-bit age subtraction, a 25-bit subtraction, a conditional 24-bit addition of P and the 24-bit window comparison. A unit synthesis at the SS corner (section 8) meets the quarter period (3556 ps) on it with 188 ps of static slack, with the adders built small because the period allows it. The smallest metric of a full queue is found by a tree of three comparison levels. The ring crossing's capture, the register read multiplexer and the measurement adders have more than 1.5 ns of slack.

3 Measurement Engine
====================

The measurement memory is one fakeram_256x64 in the quarter domain. Entry 8 x (cell list entry) + beam holds the quality sum in bits 21:0, the power sum in bits 43:22 and the block count in bits 51:44.

After every core reset the engine writes zero to entries 0 to 255, one per quarter cycle, and then raises measure_clear_done. Nothing else uses the memory before. The clear takes 256 quarter cycles (1,024 core cycles).

An update takes measure_entry, measure_power and measure_quality (24 bits each). The new entry is:

* count = min(count + 1, 255);
* power sum = min(power sum + measure_power, 2^22 - 1);
* quality sum = min(quality sum + measure_quality, 2^22 - 1).

The inputs are unsigned, so a value at or above 2^22 saturates the sum at once. The update reads the entry, registers the read data, adds and saturates into the write register, and writes the whole entry, five quarter cycles in all. The measurement report word {0x2, entry, new entry bits 51:0} is then held on measure_report_word with measure_report_valid until measure_report_taken. A later update is started only after its report is taken.

A ring access (measure_request with measure_write, measure_address and measure_write_data, held until measure_done) reads or writes one whole entry. A write stores bits 51:0 and zero above. measure_done is high for one quarter cycle with measure_read_data, which is held until the next access.

An update and a ring access wait in their own registers and are served one at a time, whole, in the order in which they arrived, the update first when both arrive at one edge. None is lost.

4 Register Block
================

4.1 Crossing
------------

The register block takes an access from the ring node through a four-phase handshake. access_request is taken through a cse_sync synchronizer. The ring node holds access_write, access_address, access_write_data and the no-operation flag access_nop in registers that take no reset, and changes them only while its request is low. When the synchronized request is high and the block is idle, it copies them into its own registers in the next quarter cycle, and performs the access from that copy. It then raises access_acknowledge with access_read_data, which it holds until the synchronized request is low, and lowers the acknowledge.

An access with access_nop set is acknowledged without performing anything. A write to a read-only address or an unmapped address performs nothing. The ring node has already refused such a frame, so this is a second check only.

After a core reset, and for as long as engine_ready is low, the block ignores the synchronized request until it has seen it low, so a request raised before or during the reset performs nothing, however short the reset (finding R7). After every core reset engine_ready stays low for at least the 1,024 core cycles of the measurement clear (section 3), and the node lowers its request within three ring cycles of engine_ready falling. The node raises a request only while it sees engine_ready high through its synchronizer, at least two ring cycles after engine_ready rises, and by then the block has seen the request low, so every later access is taken.

4.2 Registers and Windows
-------------------------

The registers follow the interface document, section 6.3. A register read or write takes one quarter cycle. A window access holds its request (replica, candidate, measurement or cell list) until the target's done pulse. FRAME_PHASE starts the cell list frame phase operation with cell_list_phase set, the entry in cell_list_address and the new bits 21:11 in cell_list_write_data. A read of FRAME_PHASE returns zero.

CONTROL.overrun_clear gives overrun_clear high for one quarter period. In revision 2 of the register map (release 1.1), count_clear carries CONTROL bit 2 of the same write, from the copy of the access, which holds it until the next access. search_enable, threshold_setting, mask_setting, burst_period, search_window, combine_period and peak_hold are the register outputs.

engine_ready is a register: high when the block is out of reset and both llr_clear_done and measure_clear_done are high. replica_locked is a register: high while CONTROL.search_enable or STATUS.search_running is set.

4.3 Clock Gating
----------------

The register storage (settings, the access copy and the read data) is clocked through a cse_clock_gate. Its enable is a register, high in reset and in the cycle after the synchronized request is seen or any busy state, so the copy, which is made one cycle after the request is seen, always has a clock. With no access running the storage has no clock.

4.4 Replica Write Refusal
-------------------------

The ring node refuses a replica write when its synchronized copy of replica_locked is high. Because search_enable is set only by a ring write, replica_locked rises one quarter cycle after the acknowledge of that write. The node accepts its next access only after it has seen that acknowledge fall, at least four ring cycles later, so its copy of replica_locked is up to date whenever a replica write can be accepted. The array refuses a replica write again itself while the search runs (replica_refused), and then writes nothing. The register block does not use replica_refused, because the interface has no field that could show it to the host. By the argument above the array's refusal is never reached by a write that the node has accepted.

5 Ring Node
===========

5.1 Frame Path
--------------

The node registers every outgoing byte and frame marker once, so a byte leaves one ring cycle after it arrives. A byte counter counts the bytes of the current frame and is cleared while ring_in_frame is low. Byte 0 leaves decremented by one (modulo 256). A frame whose byte 0 is zero is for the node. Its command and tag are taken from byte 1 and its address from bytes 2 and 3. For a write, bytes 4 to 11 are shifted into a frame data register. The holding registers are loaded from the frame registers only when the frame is accepted at byte 12. Bytes beyond 12 are forwarded unchanged, and a frame shorter than 13 bytes gets no status and performs nothing.

After a ring reset the node forwards no frame marker until it has seen ring_in_frame low, so the tail of a frame cut by the reset does not leave the node. A frame that starts in the first cycle after the synchronized ring reset is released is taken in full. Note that the reset synchronizer releases the node two ring cycles after rst_ring_n rises, and the bytes of a frame that arrive before then are lost.

5.2 Status Decisions
--------------------

Whether a poll carries the read data is decided at byte 1, where the tag is written. The status of every frame is decided at byte 12, and the first row that applies gives it.

.. table:: Status of a write or read

   ==================================================  ===========
   Condition                                           Status
   ==================================================  ===========
   node not ready (engine not ready, or start-up       0x03
   handshake of section 5.3 not done)
   command 3                                           0x06
   address not mapped                                  0x06
   access in flight, or read data not collected        0x03
   write to a read-only address                        0x05
   replica write while replica_locked                  0x05
   otherwise                                           0x01
   ==================================================  ===========

A read of FRAME_PHASE is accepted and returns zero.

.. table:: Status of a poll

   ==========================================  ============  ==========================
   Condition                                   Status        Bytes changed
   ==========================================  ============  ==========================
   read data held at byte 1, node ready        0x02          1 (tag), 4 to 11, 12
   node not ready at byte 12                   0x03          12
   read crossing, or its data arrived after    0x04          12
   byte 1
   otherwise                                   0x07          12
   ==========================================  ============  ==========================

A poll that returns the data clears it, so a second poll is answered no read.

5.3 Handshake States
--------------------

The node's access state is one of: start-up, idle, requesting, releasing. An accepted access loads the holding address, write flag and data at byte 12 and raises access_request in the next ring cycle, so the holding registers are stable before the request. When the synchronized acknowledge is high, the node takes the read data (a read), lowers the request and waits in releasing until the acknowledge is low. Only then can it accept the next access.

The start-up state follows a ring reset and every period in which the synchronized engine_ready is low. The no-operation flag is set while the node is in this state, also during the reset. When engine_ready is high and the acknowledge is low, the node raises the request with the flag set, and the register block acknowledges without performing anything. If the register block was still performing an access that had started before a ring reset, its acknowledge of that access ends the no-operation handshake instead. Either way no later acknowledge can be taken for the wrong access. The start-up handshake ends 8 to 9 ring cycles after the release, before byte 12 of a frame that starts in the first cycle after it, so that frame is answered normally.

5.4 Resets and Finding R7
-------------------------

The outcomes of a reset during an access are these.

.. table:: Reset outcomes

   ============================================  ==============================================================
   Case                                          Outcome
   ============================================  ==============================================================
   ring reset before the register block sees     the request falls with the reset, the access is not performed
   the request
   ring reset after the register block has       the block performs it once from its own copy, acknowledges, and
   copied it                                     ends the node's start-up handshake with that acknowledge
   core reset before the access is performed     the node sees engine_ready low, lowers the request and drops
                                                 any read data; the block ignores the request until it has seen
                                                 it low with engine_ready high; the access is not performed
   core reset after the access is performed      the acknowledge falls with the reset; the node lowers the
                                                 request when it sees engine_ready low; performed once
   ============================================  ==============================================================

The holding registers never change while the register block can copy them, so an access is never performed with a changed address or data.

6 Report Port
=============

The report port takes a report word from the scheduler into a two-entry buffer (a spare register and the output register) and drives report_data and report_valid from registers.

A word is taken into the spare register in a core cycle with quarter_phase high when report_request is high, report_taken is low, the spare register is empty and engine_ready is high. report_taken is a core register loaded only in quarter_phase cycles, so it is high for exactly one quarter period after each take, and the scheduler lowers its request at the edge that sees it. A word is taken at most every second quarter period, one word per 7.1 ns.

The output register is loaded from the spare register only while report_valid is low. report_valid falls at the edge at which report_ready is high and rises again when the spare register holds a word. report_ready therefore goes into the report_valid register alone, and no data register depends on it. The cost is one cycle without valid after each transfer, which is far less than the four core cycles between two takes.

The data registers are clocked through a cse_clock_gate enabled by a register that is high in reset, while a request waits and while the spare register is full. An assertion checks that every take and every move has a clock. While engine_ready is low no word is taken, so report_valid stays low.

A unit synthesis with the port's budgets (report_ready arriving 400 ps after the edge, report_data needed 400 ps before it) meets the core period with 204 ps of estimated slack.

7 Resets
========

A core reset clears every scheduler, measurement, register block and report port register. The queue, the held candidate, the slots, the service record pointer and count, and the output buffer are emptied, and the settings return to their reset values. The cell list keeps its contents. The measurement engine clears its memory as in section 3. The ring node keeps running, sees engine_ready low, and answers not ready until the engine is ready and its start-up handshake has ended.

A ring reset clears the ring node's state registers, not its holding registers. The quarter units are not affected.

8 Sizes
=======

The sizes below come from a synthesis of each module alone at the SS corner with the LVT and RVT libraries, the project's register policy (every register kept, same polarity) and a clock on its own domain's period. The kit has no flip-flop with enable or synchronous reset, so each register bit is a flip-flop, an inverter and a multiplexer gate, about three cells.

.. table:: Size after unit synthesis

   ====================  ===========  ===========  ======================
   Unit                  Registers    Cells        Plan
   ====================  ===========  ===========  ======================
   cse_scheduler         1,703        7,693        2,500
   cse_measure           326          1,161        1,500
   cse_regs              253          1,171        1,500 with the node
   cse_ring_node         268          958          (with cse_regs)
   cse_report_port       132          407          1,500 with the LLR port
   ====================  ===========  ===========  ======================

The scheduler is three times its plan. Its largest register groups are the queue (536 bits), the slots (228), the cell list port (137), the held candidate and the insertion register (114), the report and drop registers (100), the chain's latched results (89) and the admitted candidate (72), and at three cells a bit they give most of its size. The queue holds the 24-bit timing that the fair admission compares. The register block and the ring node together are 2,129 cells against 1,500, because the ring node keeps a frame data register beside its holding registers so that a frame can be taken during the start-up handshake. The figures are estimates of a synthesis without layout.

9 Design Review Findings
========================

The findings that concern the control units are answered as follows.

.. table:: Findings

   =====  ===================================================================
   ID     Answer
   =====  ===================================================================
   R2     peak_threshold and peak_mask are quarter registers that the peak
          unit takes at the start of a drain; the hold comparison in the
          scheduler removes smaller peaks of windows drained earlier
          (section 2.3)
   R3     admission only while at most 256 samples have been written after
          the end sample, checked at the choice and for every waiting entry
          at every quarter edge (sections 2.4, 2.5)
   R6     the measurement memory is cleared after every core reset before
          measure_clear_done, and engine_ready waits for it (section 3)
   R7     holding registers without reset, the quarter-side copy, the stale
          request rule and the start-up handshake (sections 4.1, 5.3, 5.4)
   R9     reads are collected by a poll with the read's tag; the node never
          starts a frame (section 5.2)
   R10    replica writes are refused while the search is enabled or running
          (section 4.4)
   =====  ===================================================================

10 Verification
===============

The unit test in ``tests/unit/control`` runs the five modules and the peak unit together with the clock generator in a testbench driven from command files. A stand-in of the array ends a window three cycles after each sample write, or a set number of samples late, moves array_next_end one cycle before, and drains the window with metrics given by the command file. A generator builds the command files and the expected logs from the model, and a checker compares the logged ring frames, reports, admissions, combine commands, slot sends, peak thresholds, the peak unit's candidates and the thresholds that it takes for each drained window with them. It runs in about 12 seconds with ``tests/unit/control/run.sh``.

.. table:: Unit test cases

   ==============  =================================================================
   Case            Content
   ==============  =================================================================
   ring            every command and status: read, poll with data, pending and no
                   read, writes and read-back of every register type, read-only
                   and unmapped addresses, command 3, an access in flight, read
                   data not collected, frames for other nodes, a short frame, all
                   four memory windows, FRAME_PHASE, replica writes refused while
                   the search is enabled and while it runs
   resets          ring reset after a write frame (performed once or not at all),
                   ring reset during a read (data lost), core reset after a write
                   frame with an access at once (not ready), core reset with read
                   data waiting and with a read crossing, and an access in the
                   first cycle after each reset
   fairness        two cells whose blocks overlap in six bursts: admissions
                   alternate, and the same log checked against metric-order
                   admission must fail
   combining       frame phase written mid-burst, combining across two bursts with
                   the codeword correction, a fifth cell closing the oldest slot, a
                   chain drop, a full queue with replacement and late drops
   hold            replacement within the hold, a smaller peak ignored, release by
                   a later peak, the search window, a hold of zero
   measure         a ring write of a measurement entry swept across the update of
                   the same entry: every outcome is one of the two whole orders, and
                   both orders occur
   alternation     cells 400 and 599 (N_ID2 1 and 2) 5 samples apart in three
                   bursts with the chain free: 400, 599 and 400 are admitted, and
                   the other of each burst is dropped as late
   eviction        five cells and a second block of cell 753 in one burst: only
                   the oldest slot is sent at the fifth cell, and 753's blocks
                   share one slot
   eviction_phase  two known cells combining across bursts and two closed at the
                   burst end, one held in sending while a fifth cell's block is
                   decided: no slot is evicted, and both known slots combine
   threshold       PEAK_HOLD 12 with windows on time and PEAK_HOLD 2 with windows
                   3 samples late: windows e + 1 to e + PEAK_HOLD compare against
                   the held metric and window e + PEAK_HOLD + 1 against THRESHOLD
   ==============  =================================================================

The report port's ready is driven from a shift register (low about a quarter of the time) in the fairness and combining cases. All cases passed in the two-state simulation of run.sh and in a four-state simulation of the same command files.

