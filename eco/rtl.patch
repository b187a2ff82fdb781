--- a/rtl/sweetpea.v
+++ b/rtl/sweetpea.v
@@ -109,6 +109,8 @@
     wire         res_record_valid;
     wire [23:0]  res_record_cost;
     wire [9:0]   res_record_pos;
+    wire         res_record_second_valid;
+    wire [23:0]  res_record_second;
     wire         tile_done;
 
     wire         record_valid;
@@ -334,6 +336,8 @@
         .res_record_valid (res_record_valid),
         .res_record_cost  (res_record_cost),
         .res_record_pos   (res_record_pos),
+        .res_record_second_valid (res_record_second_valid),
+        .res_record_second (res_record_second),
         .tile_done        (tile_done),
         .engine_busy      (sequencer_busy)
     );
@@ -353,6 +357,8 @@
         .res_record_valid (res_record_valid),
         .res_record_cost  (res_record_cost),
         .res_record_pos   (res_record_pos),
+        .res_record_second_valid (res_record_second_valid),
+        .res_record_second (res_record_second),
         .dp_hold          (dp_hold),
         .banks_idle       (banks_idle),
         .result_data      (result_data),
--- a/rtl/sweetpea_engine.v
+++ b/rtl/sweetpea_engine.v
@@ -37,6 +37,8 @@
     output wire         res_record_valid,
     output wire [23:0]  res_record_cost,
     output wire [9:0]   res_record_pos,
+    output wire         res_record_second_valid,
+    output wire [23:0]  res_record_second,
     output wire         tile_done,
     output wire         engine_busy
 );
@@ -223,7 +225,9 @@
         .res_bypass       (res_bypass),
         .res_record_valid (res_record_valid),
         .res_record_cost  (res_record_cost),
-        .res_record_pos   (res_record_pos)
+        .res_record_pos   (res_record_pos),
+        .res_record_second_valid (res_record_second_valid),
+        .res_record_second (res_record_second)
     );
 
     assign engine_busy = sequencer_busy | res_valid;
--- a/rtl/sweetpea_post.v
+++ b/rtl/sweetpea_post.v
@@ -1,8 +1,8 @@
 // Post-processing, stages 7 and 8. Stage 7 rounds, saturates and clamps
 // every combined segment value into the result register. Stage 8 loads the
 // engine's result output, keeps the tile's best candidate (least cost, the
-// earlier position on a tie) and takes the steering decision from the two
-// gradients of a steer operation.
+// earlier position on a tie) with the second-best cost, and takes the
+// steering decision from the two gradients of a steer operation.
 module sweetpea_post (
     input  wire         clk,
     input  wire         clk_free,
@@ -29,7 +29,9 @@
     output wire         res_bypass,
     output wire         res_record_valid,
     output wire [23:0]  res_record_cost,
-    output wire [9:0]   res_record_pos
+    output wire [9:0]   res_record_pos,
+    output wire         res_record_second_valid,
+    output wire [23:0]  res_record_second
 );
 
     // Segments in use
@@ -135,6 +137,31 @@
         end
     end
 
+    // Second-best cost
+    // The first position clears the flag, a new best pushes the old one
+    // down, and any other cost takes the place if it is the first or a
+    // strictly lower one. Both compares use cost_q in the same cycle.
+    reg [23:0] second_cost_q;
+    reg        second_valid_q;
+
+    wire first_position = (position7 == 10'd0);
+    wire below_second = ~second_valid_q | ($signed(cost_q) < $signed(second_cost_q));
+
+    always @(posedge clk) begin
+        if (best_take) begin
+            if (first_position) begin
+                second_cost_q <= 24'd0;
+                second_valid_q <= 1'b0;
+            end else if (better) begin
+                second_cost_q <= best_cost_q;
+                second_valid_q <= 1'b1;
+            end else if (below_second) begin
+                second_cost_q <= cost_q;
+                second_valid_q <= 1'b1;
+            end
+        end
+    end
+
     // Steering decision
     reg [23:0] gradient_a_q;
     reg        decision_q;
@@ -168,5 +195,7 @@
     assign res_record_valid = res_record_valid_q;
     assign res_record_cost = best_cost_q;
     assign res_record_pos = best_position_q;
+    assign res_record_second_valid = second_valid_q;
+    assign res_record_second = second_cost_q & {24{second_valid_q}};
 
 endmodule
--- a/rtl/sweetpea_result.v
+++ b/rtl/sweetpea_result.v
@@ -20,6 +20,8 @@
     input  wire         res_record_valid,
     input  wire [23:0]  res_record_cost,
     input  wire [9:0]   res_record_pos,
+    input  wire         res_record_second_valid,
+    input  wire [23:0]  res_record_second,
     output wire         dp_hold,
     output wire         banks_idle,
 
@@ -61,8 +63,8 @@
     reg  [8:0]   bank_words_1;
     reg  [1:0]   bank_tile_last;
     reg  [1:0]   bank_record;
-    reg  [33:0]  bank_record_0;
-    reg  [33:0]  bank_record_1;
+    reg  [58:0]  bank_record_0;
+    reg  [58:0]  bank_record_1;
 
     // Drain state
     reg          drain_bank;
@@ -74,6 +76,7 @@
     reg  [1:0]   beat_last;
     reg  [63:0]  low_word;
     reg          record_wait;
+    reg  [24:0]  record_second;
 
     // Skid control
     reg  [1:0]   skid_count;
@@ -231,18 +234,20 @@
     end
 
     // Record registers
+    wire [58:0] res_record = {res_record_second_valid, res_record_second, res_record_pos, res_record_cost};
+
     always @(posedge result_clk) begin
         if (bank_close && res_record_valid) begin
             if (fill_bank)
-                bank_record_1 <= {res_record_pos, res_record_cost};
+                bank_record_1 <= res_record;
             else
-                bank_record_0 <= {res_record_pos, res_record_cost};
+                bank_record_0 <= res_record;
         end
 
         if (drain_done && bank_record[drain_bank])
-            {record_pos, record_cost} <= drain_bank ? bank_record_1 : bank_record_0;
+            {record_second, record_pos, record_cost} <= drain_bank ? bank_record_1 : bank_record_0;
         else if (take_direct && res_tile_last && res_record_valid)
-            {record_pos, record_cost} <= {res_record_pos, res_record_cost};
+            {record_second, record_pos, record_cost} <= res_record;
     end
 
     always @(posedge clk_free) begin
@@ -296,7 +301,7 @@
     // Skid input
     wire [63:0]  high_data = stage_bank[2] ? read_data[127:64] : read_data[63:0];
     wire [128:0] drain_beat = {beat_last[1], beat_single[1] ? 64'd0 : high_data, low_word};
-    wire [128:0] record_beat = {1'b1, 1'b1, 85'd0, record_pos, 8'd0, record_cost};
+    wire [128:0] record_beat = {1'b1, 1'b1, 38'd0, record_second, 22'd0, record_pos, 8'd0, record_cost};
     wire [128:0] direct_beat = {res_tile_last & ~res_record_valid, res_data};
 
     wire         push = stage_valid[2] | record_push | take_direct;
