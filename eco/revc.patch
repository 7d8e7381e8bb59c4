diff --git a/rtl/slot_sequencer.sv b/rtl/slot_sequencer.sv
index 5551bfa..2aeb266 100644
--- a/rtl/slot_sequencer.sv
+++ b/rtl/slot_sequencer.sv
@@ -246,6 +246,7 @@ module slot_sequencer
   logic                         axi_hit;
   logic                         cut_hit;
   logic                         abort_now;
+  logic                         check_hit;
   logic [2:0]                   abort_cause;
   logic                         abort_counted;
   logic [2:0]                   abort_counted_cause;
@@ -296,17 +297,19 @@ module slot_sequencer
         deadline_reached <= 1'b0;
       end
 
+      // A clash found by the map check stops the frame a cycle after the
+      // other causes would, which cuts nothing, since no data row is loaded
       if (frame_begins) begin
         aborting <= 1'b0;
-      end else if (abort_now) begin
+      end else if (abort_now || check_hit) begin
         aborting <= 1'b1;
       end
 
-      frame_abort <= abort_now && !parse_hit;
+      frame_abort <= (abort_now && !parse_hit) || check_hit;
 
       // Counted a cycle late to keep the count off the abort decision
-      abort_counted <= abort_now;
-      abort_counted_cause <= abort_cause;
+      abort_counted <= abort_now || check_hit;
+      abort_counted_cause <= check_hit ? CAUSE_FORMAT : abort_cause;
       if (abort_counted) begin
         abort_counts[abort_counted_cause] <= abort_counts[abort_counted_cause] + 8'd1;
       end
@@ -325,6 +328,7 @@ module slot_sequencer
   // Row planner
   // ==========================================================================
   plan_t                  plan_state;
+  logic                   map_checked;
   logic [3:0]             plan_map_row;
   logic [2:0]             plan_zone;
   logic [8:0]             plan_start;
@@ -438,6 +442,7 @@ module slot_sequencer
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       plan_state <= PLAN_IDLE;
+      map_checked <= 1'b0;
       plan_map_row <= '0;
       plan_zone <= '0;
       plan_start <= '0;
@@ -450,6 +455,7 @@ module slot_sequencer
       next_valid <= 1'b0;
     end else if (frame_begins) begin
       plan_state <= PLAN_FCH;
+      map_checked <= 1'b0;
       plan_map_row <= '0;
       plan_zone <= '0;
       plan_bank <= 1'b0;
@@ -509,6 +515,9 @@ module slot_sequencer
               next_loaded <= 1'b1;
               plan_state <= PLAN_IDLE;
             end else begin
+              if (!map_checked && plan_start == 9'd1) begin
+                next_mask <= fch_mask;
+              end
               plan_state <= PLAN_BUILD;
             end
           end
@@ -519,11 +528,19 @@ module slot_sequencer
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
@@ -656,6 +673,9 @@ module slot_sequencer
     end
   end
 
+  // Map check: a slot claimed twice in a row, or an FCH slot in row 0
+  assign check_hit = running && !map_checked && |(claim_range & next_mask);
+
   // Two owner tables, one gathered while the other is built
   for (genvar bank = 0; bank < 2; bank++) begin : g_table
     assign table_write[bank] = claim_hit && plan_bank == 1'(bank);
