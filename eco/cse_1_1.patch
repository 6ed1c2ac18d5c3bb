diff -ruN a/model/cse_model/array.py b/model/cse_model/array.py
--- a/model/cse_model/array.py
+++ b/model/cse_model/array.py
@@ -350,6 +350,33 @@
     return min(value + increment, maximum)
 
 
+class IngressStatus:
+    """DROP_COUNT and STATUS.overrun, updated at each quarter edge."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.drop_count = 0
+        self.overrun = False
+
+    def quarter(self, drops, overrun_clear=False, drop_count_clear=False):
+        """Take one quarter period's drops and the clears of that edge.
+
+        A clear never hides the drops of its own period. The flag is set
+        again and the count restarts from them.
+        """
+        if overrun_clear and drop_count_clear:
+            self.drop_count = min(drops, DROP_COUNT_MAX)
+        else:
+            self.drop_count = saturating_add(self.drop_count, drops, DROP_COUNT_MAX)
+
+        if drops:
+            self.overrun = True
+        elif overrun_clear:
+            self.overrun = False
+
+
 # ----------------------------------------------------------------------------
 # Symbol loads
 # ----------------------------------------------------------------------------
diff -ruN a/model/cse_model/scheduler.py b/model/cse_model/scheduler.py
--- a/model/cse_model/scheduler.py
+++ b/model/cse_model/scheduler.py
@@ -633,7 +633,13 @@
 # ----------------------------------------------------------------------------
 # Register map
 # ----------------------------------------------------------------------------
-IDENTITY = 0x0C5E0001
+BLOCK_CODE = 0x0C5E
+REVISION = 2
+IDENTITY = (BLOCK_CODE << 16) | REVISION
+
+CONTROL_SEARCH_ENABLE = 1 << 0
+CONTROL_OVERRUN_CLEAR = 1 << 1
+CONTROL_DROP_COUNT_CLEAR = 1 << 2
 
 REGISTERS = {
     0x0000: ("IDENTITY", "ro"),
@@ -660,6 +666,22 @@
 )
 
 
+def identity_fields(word):
+    """(block code, revision) of an IDENTITY read."""
+    return (word >> 16) & 0xFFFF, word & 0xFFFF
+
+
+def control_clears(data):
+    """(overrun_clear, drop_count_clear) of a write of data to CONTROL.
+
+    Bit 2 acts only together with bit 1, so a revision 1 driver, which
+    never sets bit 2, keeps its counts.
+    """
+    overrun_clear = bool(data & CONTROL_OVERRUN_CLEAR)
+    drop_count_clear = overrun_clear and bool(data & CONTROL_DROP_COUNT_CLEAR)
+    return overrun_clear, drop_count_clear
+
+
 def address_kind(address):
     """Return (name, access) for a mapped address, or None."""
     if address in REGISTERS:
diff -ruN a/rtl/cse.v b/rtl/cse.v
--- a/rtl/cse.v
+++ b/rtl/cse.v
@@ -88,6 +88,7 @@
   // Engine state (quarter)
   wire         search_enable;
   wire         overrun_clear;
+  wire         count_clear;
 
   // Ingress status (core)
   wire         overrun;
@@ -224,7 +225,8 @@
     .sample_count     (sample_count),
     .overrun          (overrun),
     .drop_count       (drop_count),
-    .overrun_clear    (overrun_clear)
+    .overrun_clear    (overrun_clear),
+    .count_clear      (count_clear)
   );
 
   cse_sample_buffer u_sample_buffer (
@@ -613,6 +615,7 @@
     .search_running       (search_running),
     .overrun              (overrun),
     .overrun_clear        (overrun_clear),
+    .count_clear          (count_clear),
     .drop_count           (drop_count),
     .sample_count         (sample_count),
     .chain_busy           (chain_busy),
diff -ruN a/rtl/cse_ingress.v b/rtl/cse_ingress.v
--- a/rtl/cse_ingress.v
+++ b/rtl/cse_ingress.v
@@ -25,7 +25,8 @@
   output reg  [23:0] sample_count,
   output reg         overrun,
   output reg  [15:0] drop_count,
-  input  wire        overrun_clear
+  input  wire        overrun_clear,
+  input  wire        count_clear
 );
 
   localparam WAITING_LIMIT = 12'd4;
@@ -128,6 +129,14 @@
   assign drops_now  = drops_pending + {2'd0, drop};
   assign drop_sum   = {1'b0, drop_count} + {14'd0, drops_now};
 
+  // Revision 2: a clear of STATUS.overrun whose written CONTROL bit 2 is set
+  // (count_clear, held by the register block for the whole pulse) also
+  // clears DROP_COUNT. The quarter edge that takes the clear gives the count
+  // that period's drops, as it sets the flag again for them.
+  wire        drop_count_clear;
+
+  assign drop_count_clear = overrun_clear & count_clear;
+
   always @(posedge clk) begin
     if (reset) begin
       newest         <= 12'hFFF;
@@ -145,7 +154,10 @@
         drops_pending  <= 3'd0;
         newest_index   <= write_valid ? write_index : newest;
         sample_count   <= sample_count + {21'd0, writes_now};
-        drop_count     <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
+        if (drop_count_clear)
+          drop_count   <= {13'd0, drops_now};
+        else
+          drop_count   <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
         if (drops_now != 3'd0)
           overrun <= 1'b1;
         else if (overrun_clear)
diff -ruN a/rtl/cse_regs.v b/rtl/cse_regs.v
--- a/rtl/cse_regs.v
+++ b/rtl/cse_regs.v
@@ -22,6 +22,7 @@
   input  wire        search_running,
   input  wire        overrun,
   output reg         overrun_clear,
+  output wire        count_clear,
   input  wire [15:0] drop_count,
   input  wire [23:0] sample_count,
   input  wire        chain_busy,
@@ -92,7 +93,8 @@
   localparam [3:0] ADDRESS_ADMIT_COUNT    = 4'hC;
   localparam [3:0] ADDRESS_BURST_COUNT    = 4'hD;
 
-  localparam [63:0] IDENTITY = 64'h0000_0000_0C5E_0001;
+  // Block code 0x0C5E in bits 31:16 and the revision in bits 15:0
+  localparam [63:0] IDENTITY = 64'h0000_0000_0C5E_0002;
 
   localparam [2:0] STATE_IDLE    = 3'd0;
   localparam [2:0] STATE_CAPTURE = 3'd1;
@@ -169,6 +171,11 @@
     end
   end
 
+  // Revision 2: CONTROL bit 2 of the write that raised overrun_clear. The
+  // copy holds it from the capture until the next access, so it is stable
+  // for the whole quarter period of the pulse.
+  assign count_clear = copy_data[2];
+
   // ==========================================================================
   // Decode
   // ==========================================================================
diff -ruN a/tb/cse_tb.sv b/tb/cse_tb.sv
--- a/tb/cse_tb.sv
+++ b/tb/cse_tb.sv
@@ -1,6 +1,11 @@
 // ============================================================================
 // cse_tb.sv : self-checking top-level testbench of cse
 // ============================================================================
+// Register map revision, 2 when the design file sets it
+`ifndef CSE_REVISION
+`define CSE_REVISION 1
+`endif
+
 module cse_tb;
 
   // ==========================================================================
@@ -97,7 +102,9 @@
   // The run in test mode stops clk_core and clk_ring and toggles clk_scan.
   localparam real RING_PERIOD_NS = 10.0;
   localparam real RING_FAST_NS   = 2.5;
+  localparam real RING_SKEW_NS   = 0.2;
   localparam real SCAN_PERIOD_NS = 10.0;
+  localparam int  REVISION       = `CSE_REVISION;
 
   real    core_period_ns;
   real    core_high_ns;
@@ -107,6 +114,7 @@
   bit     ring_clock_on;
   bit     scan_clock_on;
   bit     ring_on_scan;
+  bit     ring_align;
   longint core_cycle;
   longint ring_cycle;
   wire    ring_host_clock;
@@ -126,6 +134,7 @@
     ring_clock_on  = 1'b1;
     scan_clock_on  = 1'b0;
     ring_on_scan   = 1'b0;
+    ring_align     = 1'b0;
     ring_half_ns   = RING_PERIOD_NS / 2.0;
     core_period_ns = 0.8889;
     if (!$value$plusargs("period_ns=%f", core_period_ns))
@@ -145,6 +154,7 @@
   end
 
   // clk_ring starts 2.3 ns late so that its edges never meet clk_core's.
+  // When locked, it restarts 0.2 ns after a falling clk_core edge.
   initial begin
     #2.3;
     forever begin
@@ -154,6 +164,11 @@
       #(ring_half_ns);
       clk_ring = 1'b0;
       #(ring_half_ns);
+      if (ring_align) begin
+        @(negedge clk_core);
+        #(RING_SKEW_NS);
+        ring_align = 1'b0;
+      end
     end
   end
 
@@ -179,6 +194,15 @@
     ring_half_ns = (fast ? RING_FAST_NS : RING_PERIOD_NS) / 2.0;
   endtask
 
+  // clk_ring at four clk_core periods, in a fixed phase, so that a frame
+  // sent at a ring edge meets the quarter edges the same way every time
+  task automatic ring_lock();
+    ring_half_ns = 2.0 * (core_high_ns + core_low_ns);
+    ring_align   = 1'b1;
+    wait (!ring_align);
+    @(negedge clk_ring);
+  endtask
+
   // ==========================================================================
   // Bench parts
   // ==========================================================================
@@ -228,6 +252,7 @@
   `CSE_RUN("fairness",     run_fairness)
   `CSE_RUN("ring_forward", run_ring_forward)
   `CSE_RUN("test_mode",    run_test_mode)
+  `CSE_RUN("drop_clear",   run_drop_clear)
 
   initial begin
     run_ended   = 1'b0;
@@ -240,9 +265,10 @@
     void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
-    $display("cse_tb: run %s, case %s, seed %0d, clk_core period %0.4f ns", test_name, case_name, seed, core_period_ns);
+    $display("cse_tb: run %s, case %s, seed %0d, clk_core period %0.4f ns, register map revision %0d", test_name,
+             case_name, seed, core_period_ns, REVISION);
     if (!(test_name inside {"workload", "reset", "redirect", "admission", "combine", "fairness", "ring_forward",
-                            "test_mode", "scheduling", "admission_order", "ring_access"}))
+                            "test_mode", "scheduling", "admission_order", "ring_access", "drop_clear"}))
       abort_run($sformatf("unknown run %s", test_name));
 
     #0.1;
diff -ruN a/tb/cse_tb_ring.svh b/tb/cse_tb_ring.svh
--- a/tb/cse_tb_ring.svh
+++ b/tb/cse_tb_ring.svh
@@ -40,7 +40,7 @@
   localparam logic [15:0] WINDOW_MEASUREMENT  = 16'h3000;
   localparam logic [15:0] WINDOW_CELL_LIST    = 16'h4000;
 
-  localparam logic [63:0] IDENTITY_VALUE      = 64'h0C5E0001;
+  localparam logic [63:0] IDENTITY_VALUE      = {32'd0, 16'h0C5E, 16'(REVISION)};
 
   typedef logic [103:0] frame_t;
 
diff -ruN a/tb/cse_tb_runs.svh b/tb/cse_tb_runs.svh
--- a/tb/cse_tb_runs.svh
+++ b/tb/cse_tb_runs.svh
@@ -1192,3 +1192,168 @@
     check(value == 64'd0, $sformatf("SAMPLE_COUNT %0d after a core reset in test mode", value));
     check_identity();
   endtask
+
+  // ==========================================================================
+  // Drop count clear
+  // ==========================================================================
+  // With the search running and the array waiting for its next sample, a
+  // burst of six samples four cycles apart leaves four samples waiting when
+  // the sixth arrives, so exactly the sixth is dropped. A trial lets the
+  // array catch up, then writes CONTROL with bits 0 to 2 in a frame that
+  // starts at the ring edge after a reference edge, and sends the sixth
+  // sample of a burst offset core cycles after the reference edge. The
+  // locked ring clock makes the clear's quarter edge the same in every
+  // trial. Revision 1 keeps DROP_COUNT at every write.
+  localparam int  BURST_SAMPLES   = 6;
+  localparam real BURST_RATE_MSPS = 1000.0;
+  localparam int  CATCH_UP        = 800;
+  localparam int  OFFSET_LOW      = 24;
+  localparam int  OFFSET_HIGH     = 280;
+  localparam int  SWEEP_BEFORE    = 6;
+  localparam int  SWEEP_STEPS     = 12;
+
+  int clear_line;
+
+  task automatic drop_burst(input longint start_cycle);
+    driver_start(clear_line, BURST_SAMPLES, BURST_RATE_MSPS, start_cycle);
+    clear_line = clear_line + BURST_SAMPLES;
+  endtask
+
+  task automatic read_drops(output logic [63:0] count, output bit flag);
+    logic [63:0] value;
+    read_register(REG_DROP_COUNT, count);
+    read_register(REG_STATUS, value);
+    flag = value[2];
+  endtask
+
+  task automatic clear_trial(input int offset, output logic [63:0] count, output bit flag);
+    frame_t      answer;
+    logic [7:0]  status;
+    longint      reference;
+    repeat (CATCH_UP) @(negedge clk_core);
+    @(negedge ring_host_clock);
+    reference = core_cycle;
+    drop_burst(reference + offset - 4 * (BURST_SAMPLES - 1));
+    ring_exchange(make_frame(8'd0, COMMAND_WRITE, next_tag(), REG_CONTROL, 64'h7), answer, status);
+    check(status == STATUS_ACCEPTED, $sformatf("offset %0d: CONTROL write answered %s", offset, status_name(status)));
+    driver_wait_done(2.0);
+    repeat (16) @(negedge clk_core);
+    read_drops(count, flag);
+  endtask
+
+  task automatic run_drop_clear();
+    int          offset;
+    int          low;
+    int          high;
+    int          middle;
+    int          step;
+    int          steps_up;
+    int          steps_down;
+    int          state;
+    int          previous_state;
+    int          previous_count;
+    bit          flag;
+    logic [63:0] value;
+    logic [63:0] count;
+    logic [63:0] kept;
+    logic [63:0] samples;
+    logic [63:0] samples_before;
+    watchdog_us = 150.0;
+    start_engine();
+    ring_lock();
+    note($sformatf("clk_ring locked to four clk_core periods, register map revision %0d", REVISION));
+    driver_wrap = 1'b0;
+    clear_line  = 0;
+
+    // Drops behind the first window. No hypothesis is enabled, so that no
+    // candidate from the unwritten replicas can start an estimator job.
+    write_register(REG_HYPOTHESIS_MASK, 64'h0);
+    write_register(REG_CONTROL, 64'h1);
+    driver_start(0, 300, BURST_RATE_MSPS, 0);
+    driver_wait_done(5.0);
+    clear_line = 300;
+    repeat (CATCH_UP) @(negedge clk_core);
+    read_drops(count, flag);
+    read_register(REG_SAMPLE_COUNT, samples);
+    note($sformatf("300 samples four cycles apart: DROP_COUNT %0d, SAMPLE_COUNT %0d", count, samples));
+    check(count > 0 && flag, $sformatf("DROP_COUNT %0d, STATUS.overrun %0d after 300 samples four cycles apart",
+                                       count, flag));
+    check(count + samples == 64'd300, $sformatf("DROP_COUNT %0d and SAMPLE_COUNT %0d after 300 samples", count, samples));
+
+    // Clear with bits 1 and 2
+    kept = count;
+    write_register(REG_CONTROL, 64'h7);
+    read_drops(count, flag);
+    read_register(REG_CONTROL, value);
+    check(value == 64'h1, $sformatf("CONTROL reads 0x%h after a write of 0x7", value));
+    check(!flag, "STATUS.overrun still set after a write of CONTROL bits 1 and 2");
+    if (REVISION >= 2)
+      check(count == 64'd0, $sformatf("DROP_COUNT %0d after a write of CONTROL bits 1 and 2", count));
+    else
+      check(count == kept, $sformatf("DROP_COUNT %0d after a write of CONTROL bits 1 and 2, %0d before", count, kept));
+
+    // Bit 2 alone, then bit 1 alone
+    drop_burst(0);
+    driver_wait_done(2.0);
+    repeat (16) @(negedge clk_core);
+    read_drops(kept, flag);
+    check(flag && kept != 64'd0, $sformatf("DROP_COUNT %0d, STATUS.overrun %0d after a burst", kept, flag));
+    write_register(REG_CONTROL, 64'h5);
+    read_drops(count, flag);
+    check(count == kept && flag, $sformatf("DROP_COUNT %0d, STATUS.overrun %0d after a write of bit 2 alone, %0d before",
+                                             count, flag, kept));
+    write_register(REG_CONTROL, 64'h3);
+    read_drops(count, flag);
+    check(count == kept && !flag, $sformatf("DROP_COUNT %0d, STATUS.overrun %0d after a write of bit 1 alone, %0d before",
+                                              count, flag, kept));
+
+    // The clear's quarter period, found by the flag
+    clear_trial(OFFSET_LOW, count, flag);
+    check(!flag, $sformatf("offset %0d: STATUS.overrun set after the clear", OFFSET_LOW));
+    clear_trial(OFFSET_HIGH, count, flag);
+    if (!flag)
+      abort_run($sformatf("offset %0d: STATUS.overrun clear after the clear", OFFSET_HIGH));
+    low  = OFFSET_LOW;
+    high = OFFSET_HIGH;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      clear_trial(middle, count, flag);
+      if (flag)
+        high = middle;
+      else
+        low = middle;
+    end
+    note($sformatf("first offset whose drop sets STATUS.overrun after the clear: %0d", high));
+
+    // Sweep across the clear
+    steps_up       = 0;
+    steps_down     = 0;
+    previous_state = -1;
+    read_drops(count, flag);
+    previous_count = int'(count);
+    for (step = 0; step < SWEEP_STEPS; step++) begin
+      offset = high - SWEEP_BEFORE + step;
+      read_register(REG_SAMPLE_COUNT, samples_before);
+      clear_trial(offset, count, flag);
+      read_register(REG_SAMPLE_COUNT, samples);
+      note($sformatf("offset %0d: DROP_COUNT %0d, STATUS.overrun %0d", offset, count, flag));
+      check(samples - samples_before == 64'(BURST_SAMPLES - 1),
+            $sformatf("offset %0d: %0d of %0d samples taken", offset, samples - samples_before, BURST_SAMPLES));
+      if (REVISION >= 2)
+        check(flag == (count != 0) && count <= 64'd1,
+              $sformatf("offset %0d: DROP_COUNT %0d with STATUS.overrun %0d", offset, count, flag));
+      else
+        check(int'(count) == previous_count + 1,
+              $sformatf("offset %0d: DROP_COUNT %0d after %0d and one drop", offset, count, previous_count));
+      state = int'(flag);
+      if (previous_state == 0 && state == 1)
+        steps_up = steps_up + 1;
+      if (previous_state == 1 && state == 0)
+        steps_down = steps_down + 1;
+      previous_state = state;
+      previous_count = int'(count);
+    end
+    check(steps_up == 1 && steps_down == 0,
+          $sformatf("the sweep goes %0d times from (0,0) to (1,1) and %0d times back", steps_up, steps_down));
+    check_identity();
+  endtask
diff -ruN a/tests/model/test_registers.py b/tests/model/test_registers.py
--- a/tests/model/test_registers.py
+++ b/tests/model/test_registers.py
@@ -0,0 +1,143 @@
+# =====================================================================
+# test_registers.py
+# Register map of revision 2 and the drop counters
+# =====================================================================
+
+from cse_model import array, scheduler
+from cse_model.array import IngressStatus
+
+
+def quarter_with_write(status, drops, data):
+    status.quarter(drops, *scheduler.control_clears(data))
+
+
+def overloaded(drops):
+    status = IngressStatus()
+    for _ in range(drops):
+        status.quarter(1)
+    return status
+
+
+# Identity
+def test_identity_reads_block_code_and_revision_2():
+    assert scheduler.IDENTITY == 0x0C5E0002
+    assert scheduler.identity_fields(scheduler.IDENTITY) == (0x0C5E, 2)
+
+
+def test_identity_of_revision_1_has_the_same_block_code():
+    assert scheduler.identity_fields(0x0C5E0001) == (scheduler.BLOCK_CODE, 1)
+
+
+def test_register_map_is_unchanged():
+    names = [scheduler.REGISTERS[address][0] for address in range(0x000E)]
+    assert names == ["IDENTITY", "CONTROL", "STATUS", "THRESHOLD", "HYPOTHESIS_MASK",
+                     "BURST_PERIOD", "SEARCH_WINDOW", "COMBINE_PERIOD", "PEAK_HOLD",
+                     "FRAME_PHASE", "DROP_COUNT", "SAMPLE_COUNT", "ADMIT_COUNT",
+                     "BURST_COUNT"]
+    assert scheduler.address_kind(0x000E) is None
+    assert scheduler.REGISTERS[0x000A] == ("DROP_COUNT", "ro")
+
+
+# CONTROL decode
+def test_control_clears():
+    assert scheduler.control_clears(0b000) == (False, False)
+    assert scheduler.control_clears(0b001) == (False, False)
+    assert scheduler.control_clears(0b010) == (True, False)
+    assert scheduler.control_clears(0b100) == (False, False)
+    assert scheduler.control_clears(0b110) == (True, True)
+    assert scheduler.control_clears(0b111) == (True, True)
+
+
+# Counting without a clear
+def test_drops_set_the_flag_and_count():
+    status = overloaded(3)
+    assert (status.drop_count, status.overrun) == (3, True)
+    status.quarter(0)
+    assert (status.drop_count, status.overrun) == (3, True)
+
+
+def test_drop_count_saturates():
+    status = IngressStatus()
+    status.drop_count = array.DROP_COUNT_MAX - 1
+    status.quarter(1)
+    status.quarter(1)
+    assert status.drop_count == 0xFFFF
+
+
+# Revision 1 clear
+def test_overrun_clear_alone_keeps_the_count():
+    status = overloaded(5)
+    quarter_with_write(status, 0, scheduler.CONTROL_OVERRUN_CLEAR)
+    assert (status.drop_count, status.overrun) == (5, False)
+
+
+def test_drop_count_clear_alone_has_no_effect():
+    status = overloaded(5)
+    quarter_with_write(status, 0, scheduler.CONTROL_DROP_COUNT_CLEAR)
+    assert (status.drop_count, status.overrun) == (5, True)
+
+
+# Revision 2 clear
+def test_both_bits_clear_count_and_flag():
+    status = overloaded(5)
+    quarter_with_write(status, 0, 0b110)
+    assert (status.drop_count, status.overrun) == (0, False)
+    status.quarter(1)
+    assert (status.drop_count, status.overrun) == (1, True)
+
+
+def test_clear_releases_a_saturated_count():
+    status = IngressStatus()
+    status.drop_count = array.DROP_COUNT_MAX
+    status.overrun = True
+    quarter_with_write(status, 0, 0b110)
+    assert status.drop_count == 0
+    status.quarter(1)
+    assert status.drop_count == 1
+
+
+def test_drop_in_the_clearing_period_is_kept():
+    status = overloaded(5)
+    quarter_with_write(status, 1, 0b110)
+    assert (status.drop_count, status.overrun) == (1, True)
+    status = overloaded(5)
+    quarter_with_write(status, 1, scheduler.CONTROL_OVERRUN_CLEAR)
+    assert (status.drop_count, status.overrun) == (6, True)
+
+
+def test_drops_between_read_and_clear_are_not_reported():
+    status = overloaded(5)
+    read = status.drop_count
+    status.quarter(1)
+    status.quarter(1)
+    quarter_with_write(status, 0, 0b110)
+    status.quarter(1)
+    assert read + status.drop_count == 6
+    assert status.drop_count == 1
+
+
+def test_reading_without_clearing_reports_every_drop():
+    status = IngressStatus()
+    sent = 0
+    reads = []
+    for period in range(40):
+        drops = 1 if period % 3 else 0
+        sent += drops
+        status.quarter(drops)
+        if period % 7 == 6:
+            reads.append(status.drop_count)
+    assert reads == sorted(reads)
+    assert status.drop_count == sent
+
+
+def test_flag_agrees_with_count_after_a_clear():
+    for drops in (0, 1):
+        status = overloaded(4)
+        quarter_with_write(status, drops, 0b110)
+        assert status.overrun == (status.drop_count != 0)
+
+
+def test_core_reset_clears_both():
+    status = overloaded(7)
+    status.reset()
+    assert (status.drop_count, status.overrun) == (0, False)
diff -ruN a/tests/unit/array/tb_array.sv b/tests/unit/array/tb_array.sv
--- a/tests/unit/array/tb_array.sv
+++ b/tests/unit/array/tb_array.sv
@@ -172,7 +172,8 @@
     .sample_count     (sample_count),
     .overrun          (overrun),
     .drop_count       (drop_count),
-    .overrun_clear    (overrun_clear)
+    .overrun_clear    (overrun_clear),
+    .count_clear      (1'b0)
   );
 
   cse_sample_buffer u_sample_buffer (
diff -ruN a/tests/unit/control/tb_control.sv b/tests/unit/control/tb_control.sv
--- a/tests/unit/control/tb_control.sv
+++ b/tests/unit/control/tb_control.sv
@@ -101,6 +101,7 @@
   wire         search_enable;
   wire         replica_locked;
   wire         overrun_clear;
+  wire         count_clear;
   wire [47:0]  peak_threshold;
   wire [14:0]  peak_mask;
   wire         admit_valid;
@@ -285,6 +286,7 @@
     .search_running       (search_running),
     .overrun              (overrun),
     .overrun_clear        (overrun_clear),
+    .count_clear          (count_clear),
     .drop_count           (drop_count),
     .sample_count         (sample_count),
     .chain_busy           (chain_busy),
diff -ruN a/tests/unit/ingress/run.sh b/tests/unit/ingress/run.sh
--- a/tests/unit/ingress/run.sh
+++ b/tests/unit/ingress/run.sh
@@ -0,0 +1,38 @@
+#!/bin/sh
+# ============================================================================
+# run.sh : build and run the ingress unit test
+# ============================================================================
+# Usage: tests/unit/ingress/run.sh [seed]
+#
+# BUILD names the build folder (default build/). RTL, when set, names
+# another folder that holds cse_ingress.v. The other modules come from rtl/
+# and tb/cells/.
+set -e
+
+ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
+HERE=$ROOT/tests/unit/ingress
+BUILD=${BUILD:-$ROOT/build}/ingress/unit
+RTL=${RTL:-$ROOT/rtl}
+SEED=${1:-1}
+
+mkdir -p "$BUILD"
+
+# Simulator build
+verilator --binary --timing --assert -j 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
+  --top-module tb_ingress --Mdir "$BUILD/obj" -o tb_ingress "$HERE/tb_ingress.sv" "$RTL/cse_ingress.v" \
+  -y "$ROOT/rtl" -y "$ROOT/tb/cells" > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; echo "FAIL ingress: build"; exit 1; }
+
+# Run and verdict. A failed assertion, a crash or a missing verdict line
+# fails the test.
+"$BUILD/obj/tb_ingress" +seed="$SEED" > "$BUILD/run.log" 2>&1 && status=0 || status=1
+grep "^ERROR\|^sweep\|^saturation\|^random\|%Error" "$BUILD/run.log" | tail -40
+verdict=$(grep "^PASS ingress\|^FAIL ingress" "$BUILD/run.log" | tail -1)
+if [ $status -eq 0 ] && [ "${verdict%%:*}" = "PASS ingress" ] && ! grep -q "%Error" "$BUILD/run.log"; then
+  echo "$verdict"
+  exit 0
+fi
+case "$verdict" in
+  "FAIL ingress"*) echo "$verdict" ;;
+  *) echo "FAIL ingress: ${verdict:-no verdict}, exit status $status, see $BUILD/run.log" ;;
+esac
+exit 1
diff -ruN a/tests/unit/ingress/tb_ingress.sv b/tests/unit/ingress/tb_ingress.sv
--- a/tests/unit/ingress/tb_ingress.sv
+++ b/tests/unit/ingress/tb_ingress.sv
@@ -0,0 +1,508 @@
+// ============================================================================
+// tb_ingress.sv : ingress drop count and overrun clear test
+// ============================================================================
+`timescale 1ns/1ps
+module tb_ingress;
+
+  // ==========================================================================
+  // Unit under test
+  // ==========================================================================
+  reg          clk;
+  reg          reset;
+  reg          quarter_phase;
+  reg          engine_ready;
+  reg  [63:0]  sample_data;
+  reg          sample_valid;
+  reg  [11:0]  array_next_end;
+  reg          overrun_clear;
+  reg          count_clear;
+
+  wire         write_valid;
+  wire [11:0]  write_index;
+  wire [63:0]  write_data;
+  wire         write_next_valid;
+  wire [1:0]   write_next_bank;
+  wire [11:0]  newest_index;
+  wire [23:0]  sample_count;
+  wire         overrun;
+  wire [15:0]  drop_count;
+
+  cse_ingress dut (
+    .clk              (clk),
+    .reset            (reset),
+    .scan_en          (1'b0),
+    .quarter_phase    (quarter_phase),
+    .engine_ready     (engine_ready),
+    .sample_data      (sample_data),
+    .sample_valid     (sample_valid),
+    .array_next_end   (array_next_end),
+    .write_valid      (write_valid),
+    .write_index      (write_index),
+    .write_data       (write_data),
+    .write_next_valid (write_next_valid),
+    .write_next_bank  (write_next_bank),
+    .newest_index     (newest_index),
+    .sample_count     (sample_count),
+    .overrun          (overrun),
+    .drop_count       (drop_count),
+    .overrun_clear    (overrun_clear),
+    .count_clear      (count_clear)
+  );
+
+  // ==========================================================================
+  // Clock and edge numbers
+  // ==========================================================================
+  // Edges are numbered from 1. Every fourth edge (a multiple of 4) is a
+  // quarter edge, and quarter_phase is high in the core cycle that ends on it.
+  longint edge_count;
+
+  initial begin
+    clk        = 1'b0;
+    edge_count = 0;
+  end
+
+  always #0.5 clk = ~clk;
+
+  // Quarter edge at or after an edge
+  function automatic longint quarter_end(input longint target);
+    return ((target + 3) / 4) * 4;
+  endfunction
+
+  // ==========================================================================
+  // Model state
+  // ==========================================================================
+  bit          model_port_valid;
+  logic [63:0] model_port_data;
+  logic [11:0] model_next_index;
+  logic [15:0] model_drop_count;
+  bit          model_overrun;
+  int          model_period_drops;
+  logic [23:0] model_written;
+  logic [11:0] model_newest;
+  bit          model_announce_valid;
+  logic [11:0] model_announce_index;
+  logic [63:0] model_announce_data;
+  bit          model_write_valid;
+  logic [11:0] model_write_index;
+  logic [63:0] model_write_data;
+  longint      model_last_take;
+  longint      model_drops;
+  bit          checking;
+
+  initial begin
+    model_port_valid     = 1'b0;
+    model_port_data      = 64'd0;
+    model_next_index     = 12'd0;
+    model_drop_count     = 16'd0;
+    model_overrun        = 1'b0;
+    model_period_drops   = 0;
+    model_written        = 24'd0;
+    model_newest         = 12'hFFF;
+    model_announce_valid = 1'b0;
+    model_announce_index = 12'd0;
+    model_announce_data  = 64'd0;
+    model_write_valid    = 1'b0;
+    model_write_index    = 12'd0;
+    model_write_data     = 64'd0;
+    model_last_take      = 0;
+    model_drops          = 0;
+    checking             = 1'b0;
+  end
+
+  // ==========================================================================
+  // Verdict
+  // ==========================================================================
+  int    error_count;
+  int    check_count;
+  string first_error;
+
+  function automatic void check(input bit condition, input string message);
+    check_count = check_count + 1;
+    if (!condition) begin
+      error_count = error_count + 1;
+      if (error_count == 1)
+        first_error = message;
+      if (error_count <= 30)
+        $display("ERROR edge %0d: %s", edge_count, message);
+    end
+  endfunction
+
+  // ==========================================================================
+  // Stimulus plan
+  // ==========================================================================
+  // Inputs change at falling edges only. The plan is keyed by the rising
+  // edge that samples the input: plan_sample[e] puts a sample in the pin
+  // register at edge e, so its drop decision is made in the cycle that
+  // ends on edge e + 1. The clear entries are keyed by the quarter edge that
+  // takes them and hold their level for that whole quarter period, as the
+  // register block gives them. count_clear keeps its last planned level.
+  bit     plan_sample[longint];
+  bit     plan_clear[longint];
+  bit     plan_count[longint];
+  int     plan_lag[longint];
+  bit     plan_ready[longint];
+  longint stream_from;
+  longint stream_to;
+  int     lag;
+
+  initial begin
+    reset          = 1'b1;
+    quarter_phase  = 1'b0;
+    engine_ready   = 1'b0;
+    sample_data    = 64'd0;
+    sample_valid   = 1'b0;
+    array_next_end = 12'd0;
+    overrun_clear  = 1'b0;
+    count_clear    = 1'b0;
+    stream_from    = -1;
+    stream_to      = -1;
+    lag            = 0;
+  end
+
+  always @(negedge clk) begin
+    longint next_edge;
+    longint quarter;
+    bit     sample_now;
+    next_edge = edge_count + 1;
+    quarter   = quarter_end(next_edge);
+    if (plan_lag.exists(next_edge))
+      lag = plan_lag[next_edge];
+    if (next_edge % 4 == 1 && plan_ready.exists(quarter))
+      engine_ready <= plan_ready[quarter];
+    sample_now = plan_sample.exists(next_edge) ||
+                 (next_edge >= stream_from && next_edge < stream_to && (next_edge - stream_from) % 4 == 0);
+    sample_valid   <= sample_now;
+    sample_data    <= sample_now ? {$urandom(), $urandom()} : 64'd0;
+    quarter_phase  <= (next_edge % 4 == 0);
+    overrun_clear  <= plan_clear.exists(quarter);
+    if (next_edge % 4 == 1 && plan_count.exists(quarter))
+      count_clear <= plan_count[quarter];
+    array_next_end <= model_next_index - 12'(lag);
+  end
+
+  function automatic void plan_clear_at(input longint quarter, input bit flag_bit, input bit count_bit);
+    if (flag_bit)
+      plan_clear[quarter] = 1'b1;
+    plan_count[quarter] = count_bit;
+  endfunction
+
+  function automatic void plan_decision_at(input longint target);
+    plan_sample[target - 1] = 1'b1;
+  endfunction
+
+  function automatic void plan_forget();
+    plan_sample.delete();
+    plan_clear.delete();
+    plan_count.delete();
+    plan_lag.delete();
+    plan_ready.delete();
+    stream_from = -1;
+    stream_to   = -1;
+  endfunction
+
+  task automatic run_until(input longint target);
+    @(negedge clk);
+    while (edge_count < target)
+      @(negedge clk);
+  endtask
+
+  // ==========================================================================
+  // Reference model
+  // ==========================================================================
+  // A taken sample that would get index n is dropped when n - array_next_end,
+  // as a signed 12-bit value, is 4 or more. Drops decided in a quarter
+  // period, including its last cycle, are applied at the quarter edge that
+  // ends it. overrun_clear taken there clears the flag, which that period's
+  // drops set again; with count_clear also high, DROP_COUNT takes that
+  // period's drops in place of its sum.
+  always @(posedge clk) begin
+    bit          take;
+    bit          drop;
+    logic [11:0] waiting;
+    int          sum;
+    edge_count = edge_count + 1;
+    if (reset) begin
+      model_port_valid     = 1'b0;
+      model_next_index     = 12'd0;
+      model_drop_count     = 16'd0;
+      model_overrun        = 1'b0;
+      model_period_drops   = 0;
+      model_written        = 24'd0;
+      model_newest         = 12'hFFF;
+      model_announce_valid = 1'b0;
+      model_write_valid    = 1'b0;
+      model_last_take      = edge_count;
+    end else begin
+      // Write a cycle after its announcement
+      model_write_valid = model_announce_valid;
+      model_write_index = model_announce_index;
+      model_write_data  = model_announce_data;
+
+      // Take and drop decision
+      take    = model_port_valid && engine_ready;
+      waiting = model_next_index - array_next_end;
+      drop    = take && !waiting[11] && waiting >= 12'd4;
+      model_announce_valid = take && !drop;
+      if (take)
+        model_last_take = edge_count;
+      if (take && !drop) begin
+        model_announce_index = model_next_index;
+        model_announce_data  = model_port_data;
+        model_newest         = model_next_index;
+        model_next_index     = model_next_index + 12'd1;
+        model_written        = model_written + 24'd1;
+      end
+      if (drop) begin
+        model_period_drops = model_period_drops + 1;
+        model_drops        = model_drops + 1;
+      end
+
+      // Quarter edge
+      if (quarter_phase) begin
+        if (overrun_clear && count_clear) begin
+          model_drop_count = 16'(model_period_drops);
+        end else begin
+          sum = int'(model_drop_count) + model_period_drops;
+          model_drop_count = (sum > 65535) ? 16'hFFFF : 16'(sum);
+        end
+        model_overrun      = (model_overrun && !overrun_clear) || (model_period_drops != 0);
+        model_period_drops = 0;
+      end
+
+      // Pin register
+      model_port_valid = sample_valid;
+      model_port_data  = sample_data;
+    end
+  end
+
+  // Outputs against the model after every edge. The counts of written
+  // samples are compared only once no sample has been taken for eight
+  // cycles, because the model does not fix the edge at which a write is
+  // counted.
+  always @(negedge clk) begin
+    if (checking && !reset) begin
+      check(drop_count === model_drop_count,
+            $sformatf("drop_count %0d, model %0d", drop_count, model_drop_count));
+      check(overrun === model_overrun, $sformatf("overrun %0d, model %0d", overrun, model_overrun));
+      check(write_next_valid === model_announce_valid,
+            $sformatf("write_next_valid %0d, model %0d", write_next_valid, model_announce_valid));
+      if (model_announce_valid)
+        check(write_next_bank === model_announce_index[1:0],
+              $sformatf("write_next_bank %0d, model %0d", write_next_bank, model_announce_index[1:0]));
+      check(write_valid === model_write_valid,
+            $sformatf("write_valid %0d, model %0d", write_valid, model_write_valid));
+      if (model_write_valid)
+        check(write_index === model_write_index && write_data === model_write_data,
+              $sformatf("write of index %0d data %h, model index %0d data %h", write_index, write_data,
+                        model_write_index, model_write_data));
+      if (edge_count - model_last_take >= 8)
+        check(sample_count === model_written && newest_index === model_newest,
+              $sformatf("sample_count %0d newest_index %0d, model %0d and %0d", sample_count, newest_index,
+                        model_written, model_newest));
+    end
+  end
+
+  // ==========================================================================
+  // Steps
+  // ==========================================================================
+  // Reset, released after a quarter edge, with the engine ready. The lag
+  // sets array_next_end that far behind the next index.
+  task automatic reset_unit(input int lag_value, output longint base);
+    plan_forget();
+    @(negedge clk);
+    reset <= 1'b1;
+    repeat (8) @(negedge clk);
+    while (edge_count % 4 != 0)
+      @(negedge clk);
+    reset        <= 1'b0;
+    engine_ready <= 1'b1;
+    count_clear  <= 1'b0;
+    lag      = lag_value;
+    base     = edge_count;
+    checking = 1'b1;
+  endtask
+
+  task automatic expect_status(input longint target, input int count, input bit flag, input string label);
+    run_until(target);
+    check(drop_count === 16'(count) && overrun === flag,
+          $sformatf("%s: drop_count %0d overrun %0d, expected %0d and %0d", label, drop_count, overrun, count, flag));
+  endtask
+
+  // ==========================================================================
+  // Same-period rule
+  // ==========================================================================
+  // Kind 3 is a clear with count_clear (CONTROL bits 1 and 2), kind 1 a clear
+  // alone (bit 1), kind 2 count_clear alone (bit 2). Two drops are made
+  // early, the clear is taken at quarter edge C, and one more drop is
+  // decided at C + offset for every offset from -12 to 12. A drop decided at
+  // C - 3 to C is in the clear's quarter period. count_clear stays high after
+  // the pulse, and a last drop at C + 20 must then add to the count.
+  localparam int SWEEP_FIRST = -12;
+  localparam int SWEEP_LAST  = 12;
+
+  task automatic sweep(input int kind);
+    longint base;
+    longint clear_edge;
+    int     offset;
+    int     earlier;
+    int     at_clear;
+    int     state;
+    int     previous_state;
+    int     steps_up;
+    bit     same;
+    bit     kept;
+    string  label;
+    steps_up       = 0;
+    previous_state = -1;
+    for (offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      label = $sformatf("kind %0d offset %0d", kind, offset);
+      reset_unit(4, base);
+      plan_decision_at(base + 4);
+      plan_decision_at(base + 8);
+      clear_edge = base + 40;
+      plan_clear_at(clear_edge, kind[0], kind[1]);
+      plan_decision_at(clear_edge + offset);
+      plan_decision_at(clear_edge + 20);
+
+      earlier  = (offset <= -4) ? 3 : 2;
+      at_clear = (offset <= 0) ? 3 : 2;
+      same     = (offset >= -3 && offset <= 0);
+      kept     = (offset >= -3);
+      expect_status(clear_edge - 4, earlier, 1'b1, {label, ", before the clear"});
+      case (kind)
+        3: begin
+          expect_status(clear_edge, same ? 1 : 0, same, {label, ", at the clear"});
+          expect_status(clear_edge + 16, kept ? 1 : 0, kept, {label, ", after the clear"});
+          state = (drop_count == 16'd0 && !overrun) ? 0 : ((drop_count == 16'd1 && overrun) ? 1 : 2);
+          check(state != 2, $sformatf("%s: drop_count %0d with overrun %0d", label, drop_count, overrun));
+          if (previous_state == 0 && state == 1)
+            steps_up = steps_up + 1;
+          previous_state = state;
+          expect_status(clear_edge + 24, kept ? 2 : 1, 1'b1, {label, ", drop after the clear"});
+        end
+        1: begin
+          expect_status(clear_edge, at_clear, same, {label, ", at the clear"});
+          expect_status(clear_edge + 16, 3, kept, {label, ", after the clear"});
+          expect_status(clear_edge + 24, 4, 1'b1, {label, ", drop after the clear"});
+        end
+        default: begin
+          expect_status(clear_edge, at_clear, 1'b1, {label, ", at the clear"});
+          expect_status(clear_edge + 16, 3, 1'b1, {label, ", after the clear"});
+          expect_status(clear_edge + 24, 4, 1'b1, {label, ", drop after the clear"});
+        end
+      endcase
+    end
+    if (kind == 3)
+      check(steps_up == 1, $sformatf("%0d steps of the sweep go from (0,0) to (1,1), not one", steps_up));
+    $display("sweep kind %0d: offsets %0d to %0d, %0d errors so far", kind, SWEEP_FIRST, SWEEP_LAST, error_count);
+  endtask
+
+  // ==========================================================================
+  // Saturation
+  // ==========================================================================
+  // A drop in every quarter period from base + 2 on, each decided two
+  // cycles before a quarter edge.
+  task automatic saturate(input longint from, input int drops);
+    stream_from = from + 1;
+    stream_to   = from + 1 + 4 * longint'(drops);
+    run_until(stream_to + 8);
+    stream_from = -1;
+    stream_to   = -1;
+  endtask
+
+  task automatic saturation();
+    longint base;
+    longint target;
+    reset_unit(4, base);
+
+    // Saturation, and a clear of the flag alone
+    saturate(base, 65540);
+    expect_status(edge_count, 65535, 1'b1, "after 65540 drops");
+    target = quarter_end(edge_count + 8);
+    plan_clear_at(target, 1'b1, 1'b0);
+    expect_status(target + 4, 65535, 1'b0, "flag clear alone at 0xFFFF");
+
+    // Clear with a drop in its quarter period
+    target = quarter_end(edge_count + 8);
+    plan_clear_at(target, 1'b1, 1'b1);
+    plan_decision_at(target - 1);
+    expect_status(target + 4, 1, 1'b1, "clear at 0xFFFF with a drop in its period");
+
+    // Saturation again, a clear without a drop, then one drop
+    // count_clear stays high meanwhile
+    target = quarter_end(edge_count + 8);
+    saturate(target, 65536);
+    expect_status(edge_count, 65535, 1'b1, "after 65536 more drops");
+    target = quarter_end(edge_count + 8);
+    plan_clear_at(target, 1'b1, 1'b1);
+    expect_status(target + 4, 0, 1'b0, "clear at 0xFFFF");
+    plan_decision_at(target + 10);
+    expect_status(target + 16, 1, 1'b1, "first drop after the clear");
+    $display("saturation done, %0d errors so far", error_count);
+  endtask
+
+  // ==========================================================================
+  // Random traffic
+  // ==========================================================================
+  // Samples four to nine cycles apart, the array lag, readiness and both
+  // clear inputs all change at random, and the model checks every edge.
+  task automatic random_traffic(input int quarters);
+    longint base;
+    longint target;
+    longint next_sample;
+    int     index;
+    reset_unit(0, base);
+    next_sample = base + 4;
+    for (index = 1; index <= quarters; index++) begin
+      target = base + 4 * longint'(index) + 4;
+      if ($urandom_range(7) == 0)
+        plan_lag[target - 3] = int'($urandom_range(8)) - 2;
+      if ($urandom_range(63) == 0)
+        plan_ready[target] = 1'($urandom_range(3) != 0);
+      if ($urandom_range(5) == 0)
+        plan_clear_at(target, 1'($urandom_range(1)), 1'($urandom_range(1)));
+      else if ($urandom_range(5) == 0)
+        plan_count[target] = 1'($urandom_range(1));
+      while (next_sample < target) begin
+        plan_sample[next_sample] = 1'b1;
+        next_sample = next_sample + 4 + longint'($urandom_range(5));
+      end
+    end
+    run_until(base + 4 * longint'(quarters) + 24);
+    $display("random traffic: %0d quarter periods, %0d drops, %0d errors so far", quarters, model_drops, error_count);
+  endtask
+
+  // ==========================================================================
+  // Main sequence
+  // ==========================================================================
+  initial begin
+    int seed;
+    error_count = 0;
+    check_count = 0;
+    first_error = "";
+    seed        = 1;
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+
+    sweep(3);
+    sweep(1);
+    sweep(2);
+    saturation();
+    model_drops = 0;
+    random_traffic(20000);
+
+    if (error_count == 0)
+      $display("PASS ingress: %0d checks", check_count);
+    else
+      $display("FAIL ingress: %0d of %0d checks, first: %s", error_count, check_count, first_error);
+    $finish;
+  end
+
+  // Watchdog
+  initial begin
+    #5_000_000;
+    $display("FAIL ingress: watchdog");
+    $finish;
+  end
+
+endmodule
