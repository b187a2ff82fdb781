--- a/rtl/sweetpea_regs.v
+++ b/rtl/sweetpea_regs.v
@@ -49,6 +49,8 @@
 
     localparam [31:0] BLOCK_ID     = 32'h53500101;
     localparam [31:0] CLAMP_RESET  = 32'h7FFF8000;
+    // Fast grade (1.17 GHz): the grade field, which reads 0 on the base grade
+    localparam [31:0] SPEED_GRADE  = 32'h00000001;
 
     localparam [7:0] ADDRESS_ID          = 8'h00;
     localparam [7:0] ADDRESS_OP          = 8'h01;
@@ -60,6 +62,7 @@
     localparam [7:0] ADDRESS_BEST_COST   = 8'h23;
     localparam [7:0] ADDRESS_BEST_POS    = 8'h24;
     localparam [7:0] ADDRESS_TILES       = 8'h25;
+    localparam [7:0] ADDRESS_GRADE       = 8'h26;
 
     // Request from the ring
     wire req_sync;
@@ -281,6 +284,7 @@
             ADDRESS_BEST_COST:  read_value = {8'd0, best_cost_q};
             ADDRESS_BEST_POS:   read_value = {22'd0, best_pos_q};
             ADDRESS_TILES:      read_value = {16'd0, tiles_q};
+            ADDRESS_GRADE:      read_value = SPEED_GRADE;
             default:            read_value = slot_value;
         endcase
     end
--- a/rtl/sweetpea_result.v
+++ b/rtl/sweetpea_result.v
@@ -79,12 +79,16 @@
     reg  [24:0]  record_second;
 
     // Skid control
-    reg  [1:0]   skid_count;
+    // The skid is the output word (its head) and a queue of two entries
+    // behind it. Bit 128 of an entry is the beat's last flag.
     reg  [1:0]   beat_credits;
-    reg  [127:0] skid_entry_0;
-    reg  [127:0] skid_entry_1;
-    reg  [127:0] skid_entry_2;
-    reg  [2:0]   skid_last;
+    reg  [127:0] skid_head;
+    reg          skid_head_last;
+    reg  [128:0] skid_queue_0;
+    reg  [128:0] skid_queue_1;
+    reg  [1:0]   queue_count;
+    reg          queue_read;
+    reg          queue_write;
 
     wire pipeline_empty = ~drain_high & (stage_valid == 3'd0);
     wire fill_empty = (fill_word == 8'd0) & (fill_position == 2'd0);
@@ -94,7 +98,7 @@
 
     sweetpea_clock_gate u_gate_result (
         .clk         (clk),
-        .enable      (res_valid | ~banks_idle | (skid_count != 2'd0) | rst | mbist_active),
+        .enable      (res_valid | ~banks_idle | result_valid_q | rst | mbist_active),
         .test_enable (scan_en),
         .gated_clk   (result_clk)
     );
@@ -310,61 +314,58 @@
     wire         credit_take = beat_start | record_push | take_direct;
 
     // Skid control
-    wire [1:0] skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};
+    // result_ready reaches only the head's load enable, the queue's count and
+    // pointers, the credits and result_valid_q. Every data select comes from
+    // registered state: the head takes the queue's oldest entry while the
+    // queue holds one, else the push itself, and a push is written into the
+    // entry at the registered write pointer in every cycle. The write pointer
+    // moves on only where the head did not take the push. The head is valid
+    // whenever the queue holds an entry, so head and queue hold at most the
+    // three beats that the credits allow, and the queue never overflows.
+    wire queue_busy = queue_count != 2'd0;
+    wire head_load = ~result_valid_q | pop;
+    wire head_fill = head_load & (queue_busy | push);
+    wire queue_pop = head_load & queue_busy;
+    wire queue_push = push & (queue_busy | ~head_load);
 
     always @(posedge clk_free) begin
         if (rst) begin
-            skid_count <= 2'd0;
+            queue_count <= 2'd0;
+            queue_read <= 1'b0;
+            queue_write <= 1'b0;
             beat_credits <= 2'd0;
             result_valid_q <= 1'b0;
         end else begin
-            skid_count <= skid_count_next;
+            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
+            queue_read <= queue_read ^ queue_pop;
+            queue_write <= queue_write ^ queue_push;
             beat_credits <= beat_credits + {1'b0, credit_take} - {1'b0, pop};
-            result_valid_q <= skid_count_next != 2'd0;
+            result_valid_q <= head_fill | (result_valid_q & ~pop);
         end
     end
 
     // Skid entries
-    // Entry 0 drives the port, and a push lands in the first free entry
-    // after this cycle's pop. The last flags are reset so that result_last is
-    // known from reset on.
-    wire [1:0] push_slot = skid_count - {1'b0, pop};
+    // The head's last flag is reset so that result_last is known from reset on.
+    wire [128:0] queue_oldest = queue_read ? skid_queue_1 : skid_queue_0;
+    wire [128:0] head_next = queue_busy ? queue_oldest : push_beat;
 
     always @(posedge result_clk) begin
-        if (push && push_slot == 2'd0)
-            skid_entry_0 <= push_beat[127:0];
-        else if (pop)
-            skid_entry_0 <= skid_entry_1;
-
-        if (push && push_slot == 2'd1)
-            skid_entry_1 <= push_beat[127:0];
-        else if (pop)
-            skid_entry_1 <= skid_entry_2;
-
-        if (push && push_slot == 2'd2)
-            skid_entry_2 <= push_beat[127:0];
+        if (push && !queue_write)
+            skid_queue_0 <= push_beat;
+        if (push && queue_write)
+            skid_queue_1 <= push_beat;
+        if (head_fill)
+            skid_head <= head_next[127:0];
     end
 
     always @(posedge result_clk) begin
-        if (rst) begin
-            skid_last <= 3'd0;
-        end else begin
-            if (push && push_slot == 2'd0)
-                skid_last[0] <= push_beat[128];
-            else if (pop)
-                skid_last[0] <= skid_last[1];
-
-            if (push && push_slot == 2'd1)
-                skid_last[1] <= push_beat[128];
-            else if (pop)
-                skid_last[1] <= skid_last[2];
-
-            if (push && push_slot == 2'd2)
-                skid_last[2] <= push_beat[128];
-        end
+        if (rst)
+            skid_head_last <= 1'b0;
+        else if (head_fill)
+            skid_head_last <= head_next[128];
     end
 
-    assign result_data = skid_entry_0;
-    assign result_last = skid_last[0];
+    assign result_data = skid_head;
+    assign result_last = skid_head_last;
 
 endmodule
