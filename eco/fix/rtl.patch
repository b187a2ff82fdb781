--- a/rtl/sweetpea.v
+++ b/rtl/sweetpea.v
@@ -82,6 +82,7 @@
     wire         coef_beat_valid;
     wire [63:0]  coef_beat_data;
     wire         coef_shadow_full;
+    wire         coef_commit_armed;
     wire         coef_ring_write;
     wire [3:0]   coef_ring_index;
     wire [31:0]  coef_ring_data;
@@ -238,6 +239,7 @@
         .coef_beat_valid       (coef_beat_valid),
         .coef_beat_data        (coef_beat_data),
         .coef_shadow_full      (coef_shadow_full),
+        .coef_commit_armed     (coef_commit_armed),
         .bank_write            (bank_write),
         .bank_write_address    (bank_write_address),
         .bank_write_data       (bank_write_data),
@@ -296,6 +298,7 @@
         .col_new_coef      (col_new_coef),
         .coef_active       (coef_active),
         .coef_shadow_full  (coef_shadow_full),
+        .coef_commit_armed (coef_commit_armed),
         .coef_ring_ignored (coef_ring_ignored)
     );
 
@@ -382,10 +385,32 @@
 
     assign engine_busy = input_busy | bank_busy | sequencer_busy | result_busy;
 
-    // Transfer handshakes are cut by the raw reset after their flops, so no
-    // beat is offered or taken from the moment rst_n falls.
-    assign tile_ready   = tile_ready_q & rst_n;
-    assign result_valid = result_valid_q & rst_n;
+    // Stream handshakes
+    // The raw reset cuts both at once. A pulse that no clk edge sees leaves
+    // their flops set while the synchronizer still holds the logic for two
+    // edges, so a flop beside each port keeps it shut until the edge after
+    // that. Each drives its own port alone, to keep the reset tree and the
+    // other edge of the block off the port paths. The two are built with
+    // opposite polarity, so that synthesis keeps them apart.
+    reg tile_shut_q;
+    reg result_open_q;
+
+    always @(posedge clk_free or negedge rst_n) begin
+        if (!rst_n)
+            tile_shut_q <= 1'b1;
+        else
+            tile_shut_q <= rst;
+    end
+
+    always @(posedge clk_free or negedge rst_n) begin
+        if (!rst_n)
+            result_open_q <= 1'b0;
+        else
+            result_open_q <= ~rst;
+    end
+
+    assign tile_ready   = tile_ready_q & ~tile_shut_q & rst_n;
+    assign result_valid = result_valid_q & result_open_q & rst_n;
 
     assign scan_out = 8'b0;
 
--- a/rtl/sweetpea_coef.v
+++ b/rtl/sweetpea_coef.v
@@ -2,7 +2,9 @@
 // The shadow copy is filled by eight coefficient beats or by ring COEF writes,
 // and COEF_COMMIT or the eighth beat marks it full. The copies swap when the
 // engine takes the first column of a tile that follows new beats, or of the
-// first tile after a commit.
+// first tile after a commit. A beat that finds a copy made full by a commit,
+// with no tile ahead of it left to swap, cancels the commit and is written,
+// because the next tile waits behind the beat.
 module sweetpea_coef (
     input  wire         clk,
     input  wire         rst,
@@ -22,17 +24,17 @@
 
     output reg  [511:0] coef_active,
     output reg          coef_shadow_full,
+    output reg          coef_commit_armed,
     output reg          coef_ring_ignored
 );
 
     wire         coef_clk;
     reg  [511:0] shadow;
     reg  [2:0]   beat_index;
-    reg          commit_armed;
 
     sweetpea_clock_gate u_gate_coef (
         .clk         (clk),
-        .enable      (coef_beat_valid | coef_ring_write | coef_ring_commit | coef_shadow_full | commit_armed |
+        .enable      (coef_beat_valid | coef_ring_write | coef_ring_commit | coef_shadow_full | coef_commit_armed |
                       (beat_index != 3'd0) | rst),
         .test_enable (scan_en),
         .gated_clk   (coef_clk)
@@ -44,7 +46,7 @@
     wire ring_accept = coef_ring_write & ~coef_shadow_full & ~coef_beat_valid;
     wire commit_accept = coef_ring_commit & ~coef_shadow_full;
     wire ignored = (coef_ring_write & ~ring_accept) | (coef_ring_commit & ~commit_accept);
-    wire swap = col_take & col_first & (col_new_coef | commit_armed);
+    wire swap = col_take & col_first & (col_new_coef | coef_commit_armed);
 
     // Shadow copy
     // Beat c writes column c, and ring word 2r + h writes row r, columns
@@ -83,7 +85,7 @@
         if (rst) begin
             beat_index <= 3'd0;
             coef_shadow_full <= 1'b0;
-            commit_armed <= 1'b0;
+            coef_commit_armed <= 1'b0;
         end else begin
             if (coef_beat_valid)
                 beat_index <= beat_index + 3'd1;
@@ -92,13 +94,13 @@
 
             if ((coef_beat_valid && beat_index == 3'd7) || commit_accept)
                 coef_shadow_full <= 1'b1;
-            else if (swap)
+            else if (swap || coef_beat_valid)
                 coef_shadow_full <= 1'b0;
 
             if (commit_accept)
-                commit_armed <= 1'b1;
-            else if (swap)
-                commit_armed <= 1'b0;
+                coef_commit_armed <= 1'b1;
+            else if (swap || coef_beat_valid)
+                coef_commit_armed <= 1'b0;
         end
     end
 
--- a/rtl/sweetpea_engine.v
+++ b/rtl/sweetpea_engine.v
@@ -57,6 +57,10 @@
     wire         upper_work;
     wire         first5;
     wire         magnitude5;
+    wire [1:0]   segment4;
+    wire [1:0]   segment5;
+    wire [1:0]   segment6;
+    wire [1:0]   segment7;
     wire         valid7;
     wire         output7;
     wire         gradient_a7;
@@ -103,6 +107,10 @@
         .upper_work     (upper_work),
         .first5         (first5),
         .magnitude5     (magnitude5),
+        .segment4       (segment4),
+        .segment5       (segment5),
+        .segment6       (segment6),
+        .segment7       (segment7),
         .valid7         (valid7),
         .output7        (output7),
         .gradient_a7    (gradient_a7),
@@ -193,7 +201,8 @@
         .clk        (gclk_upper),
         .row_values (row_values),
         .reduce_op  (cfg_reduce_op),
-        .segment    (cfg_segment),
+        .segment4   (segment4),
+        .segment5   (segment5),
         .first      (first5),
         .magnitude  (magnitude5),
         .combined   (combined)
@@ -205,7 +214,8 @@
         .rst              (rst),
         .dp_hold          (dp_hold),
         .combined         (combined),
-        .segment          (cfg_segment),
+        .segment6         (segment6),
+        .segment7         (segment7),
         .shift            (cfg_shift),
         .clamp_lo         (cfg_clamp_lo),
         .clamp_hi         (cfg_clamp_hi),
--- a/rtl/sweetpea_post.v
+++ b/rtl/sweetpea_post.v
@@ -9,7 +9,8 @@
     input  wire         rst,
     input  wire         dp_hold,
     input  wire [215:0] combined,
-    input  wire [1:0]   segment,
+    input  wire [1:0]   segment6,
+    input  wire [1:0]   segment7,
     input  wire [3:0]   shift,
     input  wire [15:0]  clamp_lo,
     input  wire [15:0]  clamp_hi,
@@ -37,7 +38,7 @@
     // Segments in use
     reg [7:0] used;
     always @(*) begin
-        case (segment)
+        case (segment6)
             2'd0:    used = 8'hFF;
             2'd1:    used = 8'h0F;
             2'd2:    used = 8'h03;
@@ -118,8 +119,8 @@
             res_valid_q <= valid7 & output7;
             res_tile_last_q <= valid7 & output7 & last7;
             res_record_valid_q <= valid7 & output7 & last7 & best_enable;
-            res_count_q <= {segment == 2'd0, segment == 2'd1, segment == 2'd2, segment == 2'd3};
-            res_bypass_q <= (segment == 2'd0);
+            res_count_q <= {segment7 == 2'd0, segment7 == 2'd1, segment7 == 2'd2, segment7 == 2'd3};
+            res_bypass_q <= (segment7 == 2'd0);
         end
     end
 
--- a/rtl/sweetpea_sequencer.v
+++ b/rtl/sweetpea_sequencer.v
@@ -3,7 +3,10 @@
 // or slots 0 to 3, the steering decision and slot 4). We take the next column
 // in the cycle that issues the last slot of a position, because that slot
 // still reads the old window. Control for stages 1 to 7 runs beside the
-// datapath and stops with it while dp_hold is high.
+// datapath and stops with it while dp_hold is high. A tile keeps the segment
+// height, kind, span and up steps that it found at its first column, and the
+// segment height travels with each slot, because a result count or bank mode
+// that changes inside a tile leaves a result bank that nothing closes.
 module sweetpea_sequencer (
     input  wire         clk,
     input  wire         rst,
@@ -32,6 +35,10 @@
     output wire         upper_work,
     output wire         first5,
     output wire         magnitude5,
+    output wire [1:0]   segment4,
+    output wire [1:0]   segment5,
+    output wire [1:0]   segment6,
+    output wire [1:0]   segment7,
     output wire         valid7,
     output wire         output7,
     output wire         gradient_a7,
@@ -55,9 +62,21 @@
     reg       last_q;
     reg       tile_done_q;
 
+    // Settings of the tile in progress
+    reg [1:0] tile_segment_q;
+    reg [1:0] tile_kind_q;
+    reg [4:0] tile_span_q;
+    reg [9:0] tile_up_column_q;
+    reg [2:0] tile_up_count_q;
+
+    wire [1:0] tile_segment = col_first ? cfg_segment : tile_segment_q;
+    wire [4:0] tile_span = col_first ? cfg_span : tile_span_q;
+    wire [9:0] tile_up_column = col_first ? cfg_up_column : tile_up_column_q;
+    wire [2:0] tile_up_count = col_first ? cfg_up_count : tile_up_count_q;
+
     wire advance = ~dp_hold;
-    wire pair = (cfg_kind == KIND_PAIR);
-    wire steer = (cfg_kind == KIND_STEER);
+    wire pair = (tile_kind_q == KIND_PAIR);
+    wire steer = (tile_kind_q == KIND_STEER);
 
     // Issue
     wire stepping_up = (up_left_q != 3'd0);
@@ -69,14 +88,14 @@
     wire issue_done = issue & final_slot;
 
     // Column take, one-row tiles only on idle result banks
-    wire first_allowed = ~col_first | (cfg_segment != 2'd0) | banks_idle;
+    wire first_allowed = ~col_first | (tile_segment != 2'd0) | banks_idle;
 
     assign col_take = advance & col_valid & ~stepping_up & (~pending_q | issue_done) & first_allowed;
     assign up_step = advance & stepping_up;
     assign up_steps = col_first ? 3'd0 : up_count_q;
 
     wire [9:0] column_index = col_first ? 10'd0 : column_q;
-    wire [9:0] span_less = {5'd0, cfg_span} - 10'd1;
+    wire [9:0] span_less = {5'd0, tile_span} - 10'd1;
     wire       window_full = (column_index >= span_less);
 
     // Slot fields, registered ahead of the issue so that the operand selects
@@ -176,8 +195,8 @@
                 if (col_first) begin
                     up_count_q <= 3'd0;
                 end
-                if ((column_index == cfg_up_column) && (cfg_up_count != 3'd0)) begin
-                    up_left_q <= cfg_up_count;
+                if ((column_index == tile_up_column) && (tile_up_count != 3'd0)) begin
+                    up_left_q <= tile_up_count;
                 end
                 pending_q <= window_full;
                 slot_q <= 3'd0;
@@ -204,6 +223,22 @@
 
     always @(posedge clk) begin
         if (rst) begin
+            tile_segment_q <= 2'd0;
+            tile_kind_q <= 2'd0;
+            tile_span_q <= 5'd0;
+            tile_up_column_q <= 10'd0;
+            tile_up_count_q <= 3'd0;
+        end else if (col_take && col_first) begin
+            tile_segment_q <= cfg_segment;
+            tile_kind_q <= cfg_kind;
+            tile_span_q <= cfg_span;
+            tile_up_column_q <= cfg_up_column;
+            tile_up_count_q <= cfg_up_count;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (rst) begin
             tile_done_q <= 1'b0;
         end else begin
             tile_done_q <= col_take & col_last;
@@ -227,6 +262,7 @@
     reg [5:1] magnitude_q;
     reg [7:1] last_tag_q;
     reg [9:0] position_tag_q [1:7];
+    reg [1:0] segment_tag_q [1:7];
 
     integer s;
     always @(posedge clk) begin
@@ -241,6 +277,7 @@
             last_tag_q <= 7'd0;
             for (s = 1; s <= 7; s = s + 1) begin
                 position_tag_q[s] <= 10'd0;
+                segment_tag_q[s] <= 2'd0;
             end
         end else if (advance) begin
             valid_q <= {valid_q[6] & final_q[6], valid_q[5:1], issue};
@@ -252,8 +289,10 @@
             magnitude_q <= {magnitude_q[4:1], slot_magnitude_q};
             last_tag_q <= {last_tag_q[6:1], last_q};
             position_tag_q[1] <= position_q;
+            segment_tag_q[1] <= tile_segment_q;
             for (s = 2; s <= 7; s = s + 1) begin
                 position_tag_q[s] <= position_tag_q[s - 1];
+                segment_tag_q[s] <= segment_tag_q[s - 1];
             end
         end
     end
@@ -262,6 +301,10 @@
     assign upper_work = valid_q[4] | valid_q[5] | valid_q[6] | valid_q[7];
     assign first5 = first_q[5];
     assign magnitude5 = magnitude_q[5];
+    assign segment4 = segment_tag_q[4];
+    assign segment5 = segment_tag_q[5];
+    assign segment6 = segment_tag_q[6];
+    assign segment7 = segment_tag_q[7];
     assign valid7 = valid_q[7];
     assign output7 = output_q[7];
     assign gradient_a7 = gradient_a_q[7];
--- a/rtl/sweetpea_tile_in.v
+++ b/rtl/sweetpea_tile_in.v
@@ -23,6 +23,7 @@
     output wire         coef_beat_valid,
     output wire [63:0]  coef_beat_data,
     input  wire         coef_shadow_full,
+    input  wire         coef_commit_armed,
 
     output wire         bank_write,
     output wire [7:0]   bank_write_address,
@@ -109,7 +110,11 @@
     wire tile_room = ~tile_start | ~tile_count[2];
     wire column_take = head_valid & ~head_coef & word_room & tile_room;
 
-    assign coef_beat_valid = head_valid & head_coef & ~coef_shadow_full;
+    // A beat waits while the shadow copy is full. A copy made full by a
+    // commit is written over once no tile taken before the beat is left to
+    // swap it, since the next tile waits behind the beat.
+    wire coef_wait = coef_shadow_full & (~coef_commit_armed | (tile_count != 3'd0));
+    assign coef_beat_valid = head_valid & head_coef & ~coef_wait;
     assign pop = column_take | coef_beat_valid;
 
     generate
@@ -149,7 +154,7 @@
     assign bank_write_address = word_count[7:0];
     assign written_words = word_count;
     assign write_pending = head_valid & ~head_coef;
-    assign input_busy = head_valid | (used_words != 9'd0);
+    assign input_busy = head_valid | (used_words != 9'd0) | (tile_count != 3'd0);
 
     // Packing
     integer b;
--- a/rtl/sweetpea_tree.v
+++ b/rtl/sweetpea_tree.v
@@ -7,7 +7,8 @@
     input  wire         clk,
     input  wire [207:0] row_values,
     input  wire [1:0]   reduce_op,
-    input  wire [1:0]   segment,
+    input  wire [1:0]   segment4,
+    input  wire [1:0]   segment5,
     input  wire         first,
     input  wire         magnitude,
     output wire [215:0] combined
@@ -84,10 +85,10 @@
     reg [25:0] level_q [0:7];
 
     always @(posedge clk) begin
-        level_q[0] <= (segment == 2'd0) ? row[0] : (segment == 2'd1) ? pair[0] : half[0];
-        level_q[1] <= (segment == 2'd0) ? row[1] : (segment == 2'd1) ? pair[1] : half[1];
-        level_q[2] <= (segment == 2'd0) ? row[2] : pair[2];
-        level_q[3] <= (segment == 2'd0) ? row[3] : pair[3];
+        level_q[0] <= (segment4 == 2'd0) ? row[0] : (segment4 == 2'd1) ? pair[0] : half[0];
+        level_q[1] <= (segment4 == 2'd0) ? row[1] : (segment4 == 2'd1) ? pair[1] : half[1];
+        level_q[2] <= (segment4 == 2'd0) ? row[2] : pair[2];
+        level_q[3] <= (segment4 == 2'd0) ? row[3] : pair[3];
         level_q[4] <= row[4];
         level_q[5] <= row[5];
         level_q[6] <= row[6];
@@ -99,7 +100,7 @@
 
     generate
         for (k = 0; k < 8; k = k + 1) begin : g_segment
-            wire whole = (k == 0) && (segment == 2'd3);
+            wire whole = (k == 0) && (segment5 == 2'd3);
             wire signed [26:0] upper = {level_q[k][25], level_q[k]};
             wire signed [26:0] lower = whole ? {level_q[1][25], level_q[1]} : 27'sd0;
             wire signed [26:0] kept = first ? 27'sd0 : combined_q[k];
