diff --git a/rtl/slot_sequencer.sv b/rtl/slot_sequencer.sv
index 5551bfa..d89affb 100644
--- a/rtl/slot_sequencer.sv
+++ b/rtl/slot_sequencer.sv
@@ -172,7 +172,6 @@ module slot_sequencer
   end
 
   assign frame_idle = !frame_active;
-  assign expect_fch = running && !fch_seen;
   assign expect_map = running && fch_seen && !map_seen;
 
   // ==========================================================================
@@ -244,8 +243,12 @@ module slot_sequencer
   logic                         parse_hit;
   logic                         timeout_hit;
   logic                         axi_hit;
+  logic                         axi_abort;
+  logic                         last_slot;
   logic                         cut_hit;
   logic                         abort_now;
+  logic                         abort_taken;
+  logic                         check_hit;
   logic [2:0]                   abort_cause;
   logic                         abort_counted;
   logic [2:0]                   abort_counted_cause;
@@ -259,15 +262,20 @@ module slot_sequencer
   assign parse_hit = running && parse_abort;
   assign timeout_hit = running && timeout;
   assign axi_hit = running && !axi_up;
+
+  // An AXI reset in the frame's last slot lets the frame end and count,
+  // since that slot is gathered whole in any case
+  assign axi_abort = axi_hit && !last_slot;
   assign cut_hit = running && frame_cut;
   assign abort_now = parse_hit || timeout_hit || axi_hit || cut_hit;
+  assign abort_taken = parse_hit || timeout_hit || axi_abort || cut_hit;
 
   always_comb begin
     if (parse_hit) begin
       abort_cause = parse_abort_cause;
     end else if (timeout_hit) begin
       abort_cause = CAUSE_TIMEOUT;
-    end else if (axi_hit) begin
+    end else if (axi_abort) begin
       abort_cause = CAUSE_AXI_RESET;
     end else begin
       abort_cause = CAUSE_CUT;
@@ -296,17 +304,19 @@ module slot_sequencer
         deadline_reached <= 1'b0;
       end
 
+      // A clash found by the map check stops the frame a cycle after the
+      // other causes would, which cuts nothing, since no data row is loaded
       if (frame_begins) begin
         aborting <= 1'b0;
-      end else if (abort_now) begin
+      end else if (abort_taken || check_hit) begin
         aborting <= 1'b1;
       end
 
-      frame_abort <= abort_now && !parse_hit;
+      frame_abort <= (abort_taken && !parse_hit) || check_hit;
 
       // Counted a cycle late to keep the count off the abort decision
-      abort_counted <= abort_now;
-      abort_counted_cause <= abort_cause;
+      abort_counted <= abort_taken || check_hit;
+      abort_counted_cause <= check_hit ? CAUSE_FORMAT : abort_cause;
       if (abort_counted) begin
         abort_counts[abort_counted_cause] <= abort_counts[abort_counted_cause] + 8'd1;
       end
@@ -325,6 +335,7 @@ module slot_sequencer
   // Row planner
   // ==========================================================================
   plan_t                  plan_state;
+  logic                   map_checked;
   logic [3:0]             plan_map_row;
   logic [2:0]             plan_zone;
   logic [8:0]             plan_start;
@@ -438,6 +449,7 @@ module slot_sequencer
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       plan_state <= PLAN_IDLE;
+      map_checked <= 1'b0;
       plan_map_row <= '0;
       plan_zone <= '0;
       plan_start <= '0;
@@ -450,6 +462,7 @@ module slot_sequencer
       next_valid <= 1'b0;
     end else if (frame_begins) begin
       plan_state <= PLAN_FCH;
+      map_checked <= 1'b0;
       plan_map_row <= '0;
       plan_zone <= '0;
       plan_bank <= 1'b0;
@@ -509,6 +522,9 @@ module slot_sequencer
               next_loaded <= 1'b1;
               plan_state <= PLAN_IDLE;
             end else begin
+              if (!map_checked && plan_start == 9'd1) begin
+                next_mask <= fch_mask;
+              end
               plan_state <= PLAN_BUILD;
             end
           end
@@ -519,11 +535,19 @@ module slot_sequencer
             next_mask <= next_mask | claim_range;
           end
 
+          // The check pass builds every row once and hands none on, then
+          // starts again at row Rm for the data pass
           if (claim_done) begin
-            next_loaded <= 1'b1;
+            next_loaded <= map_checked;
             plan_bank <= !plan_bank;
-            if (next_row.closes_frame) begin
+            if (next_row.closes_frame && map_checked) begin
               plan_state <= PLAN_IDLE;
+            end else if (next_row.closes_frame) begin
+              map_checked <= 1'b1;
+              plan_zone <= '0;
+              plan_start <= {4'd0, map_last_row, 1'b1};
+              plan_age <= '0;
+              plan_state <= PLAN_DATA;
             end else if (zone_switch) begin
               plan_zone <= plan_zone + 3'd1;
               plan_start <= {1'b0, following_start};
@@ -553,6 +577,10 @@ module slot_sequencer
     end
   end
 
+  // A frame takes its FCH reply only once the FCH row is being gathered, so a
+  // late reply to the frame before is dropped
+  assign expect_fch = running && !fch_seen && plan_state == PLAN_WAIT_FCH && !next_loaded;
+
   // ==========================================================================
   // Owner table build
   // ==========================================================================
@@ -656,6 +684,9 @@ module slot_sequencer
     end
   end
 
+  // Map check: a slot claimed twice in a row, or an FCH slot in row 0
+  assign check_hit = running && !map_checked && |(claim_range & next_mask);
+
   // Two owner tables, one gathered while the other is built
   for (genvar bank = 0; bank < 2; bank++) begin : g_table
     assign table_write[bank] = claim_hit && plan_bank == 1'(bank);
@@ -722,6 +753,7 @@ module slot_sequencer
   logic [SUBCHANNELS-1:0] pre_pick;
 
   assign remaining_any = |remaining;
+  assign last_slot = slot_active && !remaining_any && current_row.closes_frame;
   assign slot_final = slot_active && step_count == (current_row.perm == PERM_FUSC ? 6'd47 : 6'd23);
   assign engine_free = !slot_active || slot_final;
   assign stop = !running || abort_now;
