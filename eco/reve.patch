diff --git a/doc/interface.rst b/doc/interface.rst
index ff1a85b..ed9a02d 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -60,6 +60,14 @@ cycle. Within a symbol it is high. For a beat that starts a symbol it is high
 when that symbol's column is free, and for a beat that starts a frame it is high
 when no frame is in progress.
 
+In revision E ``eq_ready`` also depends on ``eq_valid`` in the same cycle. The
+two flags count only while ``eq_valid`` is high, and while it is low
+``eq_ready`` is high whenever the core is out of reset (section 10.2 of the
+specification). A source must therefore raise ``eq_valid`` without waiting for
+``eq_ready``. An equalizer whose ``eq_valid`` waits on ``eq_ready`` would form a
+combinational loop at a symbol start into a held column, where ``eq_ready`` is
+high while ``eq_valid`` is low and low while it is high.
+
 1.3 Map bytes (core clock)
 --------------------------
 
diff --git a/doc/specification.rst b/doc/specification.rst
index 8992d9a..6e40337 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -125,9 +125,11 @@ writer never writes a full column, and the gather never reads a column that is
 not full, so a column is never written and read in the same cycle.
 
 When the column for the next symbol is not free, the writer deasserts
-``eq_ready`` for the beat that starts that symbol. Bins that the equalizer does
-not send hold stale data. The equalizer must send every used bin of every
-symbol, in any order, and may send guard bins.
+``eq_ready`` for the beat that starts that symbol. In revision E it does so only
+while that beat is offered, and between beats ``eq_ready`` follows the core's
+reset alone (section 10.2). Bins that the equalizer does not send hold stale
+data. The equalizer must send every used bin of every symbol, in any order, and
+may send guard bins.
 
 3.3 Freeing
 -----------
@@ -581,6 +583,12 @@ reset at the second rising edge of its clock after its reset input rises. Its
 ports can first take a transfer at the fourth edge, and a transfer offered
 earlier waits with its ready low.
 
+In revision E the flags decide ``eq_ready`` only while ``eq_valid`` is high.
+While ``eq_valid`` is low, ``eq_ready`` is low from ``rst_n`` falling until the
+third rising edge of ``clk`` after ``rst_n`` rises, and high from that edge on,
+whatever the flags carry. Revisions A to D derive it from ``eq_frame_start``
+and ``eq_symbol_start`` in every cycle.
+
 A core reset ends any frame without counting it. It holds ``eq_ready``,
 ``map_ready`` and ``llr_valid`` low, and every beat not yet transferred is
 lost. Core status reads as zero while the core is in reset. An AXI reset clears
diff --git a/rtl/column_writer.sv b/rtl/column_writer.sv
index 1cfad42..518087a 100644
--- a/rtl/column_writer.sv
+++ b/rtl/column_writer.sv
@@ -54,6 +54,7 @@ module column_writer
   // ==========================================================================
   logic ready_frame;
   logic ready_symbol;
+  logic ready_beat;
   logic taken;
 
   // Hold a second frame start off while frame_started is still on its way to
@@ -63,14 +64,19 @@ module column_writer
 
   always_comb begin
     if (eq_frame_start) begin
-      eq_ready = ready_frame;
+      ready_beat = ready_frame;
     end else if (eq_symbol_start) begin
-      eq_ready = ready_symbol;
+      ready_beat = ready_symbol;
     end else begin
-      eq_ready = out_of_reset;
+      ready_beat = out_of_reset;
     end
   end
 
+  // The flags mean nothing between beats, so eq_ready follows out_of_reset
+  // alone there. The select stays a conditional operator, which merges both
+  // values on an unknown eq_valid in four-state simulation as the gates do.
+  assign eq_ready = eq_valid ? ready_beat : out_of_reset;
+
   assign taken = eq_valid && eq_ready;
 
   // Frame start against a frame that waits for a symbol
diff --git a/tb/pbex_tb.sv b/tb/pbex_tb.sv
index 3ee6138..84c88fb 100644
--- a/tb/pbex_tb.sv
+++ b/tb/pbex_tb.sv
@@ -862,6 +862,7 @@ module pbex_tb;
   `include "resets.svh"
   `include "random_frames.svh"
   `include "clashes.svh"
+  `include "idle_ready.svh"
 
   // ==========================================================================
   // Run
@@ -875,7 +876,7 @@ module pbex_tb;
                                      "resets", "random"};
 
   initial begin wait (started); if (test == names[0])  begin run_workload();     case_done = 1'b1; end end
-  initial begin wait (started); if (test == names[1])  begin run_backpressure(); case_done = 1'b1; end end
+  initial begin wait (started); if (test == names[1])  begin run_backpressure(); run_idle_ready(); case_done = 1'b1; end end
   initial begin wait (started); if (test == names[2])  begin run_zones();        case_done = 1'b1; end end
   initial begin wait (started); if (test == names[3])  begin run_modulation();   case_done = 1'b1; end end
   initial begin wait (started); if (test == names[4])  begin run_long_maps();    case_done = 1'b1; end end
diff --git a/tests/cases/idle_ready.svh b/tests/cases/idle_ready.svh
new file mode 100644
index 0000000..33b50fb
--- /dev/null
+++ b/tests/cases/idle_ready.svh
@@ -0,0 +1,232 @@
+// ============================================================================
+// idle_ready.svh : eq_ready between beats under random flags
+// ============================================================================
+
+// ----------------------------------------------------------------------------
+// Reset state at the ports
+// ----------------------------------------------------------------------------
+// Rising clk edges since rst_n rose, up to 3. Counted from time zero, so
+// that the prediction needs nothing but rst_n and clk.
+int release_edges = 0;
+
+initial begin
+  forever begin
+    @(posedge clk or negedge rst_n);
+    if (rst_n !== 1'b1)
+      release_edges = 0;
+    else if (release_edges < 3)
+      release_edges++;
+  end
+end
+
+// ----------------------------------------------------------------------------
+// Counts
+// ----------------------------------------------------------------------------
+localparam int IDLE_MIN     = 4000;
+localparam int HELD_MIN     = 200;
+localparam int FCH_WAIT_MIN = 100;
+localparam int IN_RESET_MIN = 8;
+
+longint idle_checked    = 0;
+longint idle_held       = 0;
+longint idle_fch_wait   = 0;
+longint idle_in_reset   = 0;
+int     held_starts     = 0;
+bit     release_seen[3] = '{default: 1'b0};
+bit     fch_waiting     = 1'b0;
+
+// ----------------------------------------------------------------------------
+// Flags between beats
+// ----------------------------------------------------------------------------
+// New values 2 ps after every edge at which eq_valid is low, so after the
+// source's own change 1 ps after the edge. A beat that the source offers at
+// that edge keeps its flags.
+task automatic idle_noise();
+  forever begin
+    @(posedge clk);
+    #2ps;
+    if (eq_valid === 1'b0) begin
+      eq_frame_start  = 1'($urandom_range(1));
+      eq_symbol_start = 1'($urandom_range(1));
+      eq_symbol_last  = 1'($urandom_range(1));
+      eq_data         = random_bin();
+      eq_bin          = 10'($urandom_range(1023));
+    end
+  end
+endtask
+
+// ----------------------------------------------------------------------------
+// Checks in mid-cycle
+// ----------------------------------------------------------------------------
+// Every cycle with eq_valid low is judged against the reset state alone.
+//
+// A column becomes full only when a beat with eq_symbol_last is taken, so a
+// symbol start that is held proves that its column was full through every
+// idle cycle since the last such beat. Those cycles count as held ones.
+//
+// The frame waits for its FCH at least from the FCH's last beat to the first
+// map byte taken, and the idle cycles in between count as FCH-wait ones.
+task automatic watch_idle_ready();
+  bit expect_ready;
+  bit held;
+  longint since_last;
+
+  held = 1'b0;
+  since_last = 0;
+  forever begin
+    @(negedge clk);
+    expect_ready = rst_n === 1'b1 && release_edges >= 3;
+
+    // Between beats
+    if (eq_valid === 1'b0) begin
+      idle_checked++;
+      since_last++;
+      if (eq_ready !== expect_ready)
+        fail({$sformatf("eq_ready %b between beats, %b expected", eq_ready, expect_ready),
+              $sformatf(" (eq_frame_start %b, eq_symbol_start %b, eq_symbol_last %b)",
+                        eq_frame_start, eq_symbol_start, eq_symbol_last)});
+      if (rst_n !== 1'b1)
+        idle_in_reset++;
+      else if (release_edges < 3)
+        release_seen[release_edges] = 1'b1;
+      if (fch_waiting)
+        idle_fch_wait++;
+      held = 1'b0;
+    end
+
+    // Beats, taken or held
+    else if (eq_ready === 1'b1) begin
+      if (eq_symbol_last)
+        since_last = 0;
+      held = 1'b0;
+    end else if (expect_ready && eq_symbol_start && !eq_frame_start && !held) begin
+      held = 1'b1;
+      held_starts++;
+      idle_held += since_last;
+      since_last = 0;
+    end
+
+    // Map and LLR transfers at the coming edge
+    if (llr_valid && llr_ready && llr_burst == TAG_FCH && llr_last)
+      fch_waiting = 1'b1;
+    if (map_valid && map_ready)
+      fch_waiting = 1'b0;
+    if (rst_n !== 1'b1) begin
+      fch_waiting = 1'b0;
+      since_last = 0;
+      held = 1'b0;
+    end
+  end
+endtask
+
+// ----------------------------------------------------------------------------
+// Frames
+// ----------------------------------------------------------------------------
+// Map in row 0 and data in symbols 3 to 8, so that symbol 5 needs column 0,
+// which row 0 holds until the data pass has gathered it
+function automatic frame_c ring_frame(int fch_delay, int map_delay);
+  frame_c f;
+  f = new_frame();
+  f.map_slots = 6;
+  f.fch_delay = fch_delay;
+  f.map_delay = map_delay;
+  f.burst(0, 3, 0, 2, 10);
+  f.burst(1, 5, 4, 2, 12, 3);
+  f.burst(2, 7, 18, 2, 12, 5);
+  return f;
+endfunction
+
+// Core reset with the source flushed, released with the source idle
+task automatic idle_core_reset(frame_c f);
+  judge = 1'b0;
+  reply_cancel = 1'b1;
+  source_flush = 1'b1;
+  @(posedge clk);
+  rst_n <= #1ps 1'b0;
+  expected.delete();
+  f.beats_left = 0;
+  repeat (4)
+    @(posedge clk);
+  while (source_active)
+    @(posedge clk);
+  source_flush = 1'b0;
+  reply_cancel = 1'b0;
+  expect_frames = 0;
+  expect_aborts = '{default: 0};
+  repeat (8)
+    @(posedge clk);
+
+  rst_n <= #1ps 1'b1;
+  repeat (12)
+    @(posedge clk);
+  judge = 1'b1;
+  read_check(REG_FRAMES, 32'h0, "FRAMES after the core reset");
+endtask
+
+// ----------------------------------------------------------------------------
+// Run
+// ----------------------------------------------------------------------------
+task automatic run_idle_ready();
+  frame_c f;
+
+  wait_idle();
+  cycle_limit = cycle + 80000;
+  bin_mode = 2;
+  eq_gap_percent = 25;
+  map_gap_percent = 10;
+  ready_percent = 80;
+  stall_percent = 0;
+  set_cell(1, 7);
+  set_profile(0, 0);
+  set_profile(1, 1);
+  set_profile(2, 2);
+  set_enable(1'b1);
+
+  fork
+    idle_noise();
+    watch_idle_ready();
+  join_none
+
+  // Whole frame
+  queue_frame(ring_frame(12, 30));
+  wait_idle();
+
+  // Late FCH, then a DL-MAP so late that symbol 5 is held after a long idle
+  pause_symbol = 5;
+  pause_cycles = 400;
+  queue_frame(ring_frame(1500, 3000));
+  wait_idle();
+  pause_symbol = 0;
+  pause_cycles = 0;
+  check_registers();
+
+  // Core reset in the FCH wait, then a whole frame
+  f = ring_frame(3000, 30);
+  queue_frame(f);
+  while (!fch_waiting)
+    @(posedge clk);
+  repeat (600)
+    @(posedge clk);
+  idle_core_reset(f);
+  queue_frame(ring_frame(12, 30));
+  wait_idle();
+
+  // Coverage of the checks
+  $display("idle cycles checked %0d: %0d before %0d held symbol starts, %0d in the FCH wait",
+           idle_checked, idle_held, held_starts, idle_fch_wait);
+  $display("%0d idle cycles checked in the core reset", idle_in_reset);
+  if (idle_checked < IDLE_MIN)
+    fail($sformatf("%0d idle cycles checked, at least %0d needed", idle_checked, IDLE_MIN));
+  if (held_starts == 0 || idle_held < HELD_MIN)
+    fail($sformatf("%0d idle cycles checked at a held column, at least %0d needed", idle_held,
+                   HELD_MIN));
+  if (idle_fch_wait < FCH_WAIT_MIN)
+    fail($sformatf("%0d idle cycles checked in the FCH wait, at least %0d needed", idle_fch_wait,
+                   FCH_WAIT_MIN));
+  if (idle_in_reset < IN_RESET_MIN)
+    fail($sformatf("%0d idle cycles checked in the core reset, at least %0d needed",
+                   idle_in_reset, IN_RESET_MIN));
+  foreach (release_seen[edges])
+    if (!release_seen[edges])
+      fail($sformatf("no idle cycle checked %0d edges after the core reset release", edges));
+endtask
