--- a/rtl/sweetpea.v
+++ b/rtl/sweetpea.v
@@ -202,7 +202,8 @@
         .record_valid      (record_valid),
         .record_cost       (record_cost),
         .record_pos        (record_pos),
-        .tile_done         (tile_done)
+        .tile_done         (tile_done),
+        .result_stall      (result_valid_q & ~result_ready)
     );
 
     // Memory self-test
--- a/rtl/sweetpea_regs.v
+++ b/rtl/sweetpea_regs.v
@@ -43,10 +43,11 @@
     input  wire         record_valid,
     input  wire [23:0]  record_cost,
     input  wire [9:0]   record_pos,
-    input  wire         tile_done
+    input  wire         tile_done,
+    input  wire         result_stall
 );
 
-    localparam [31:0] BLOCK_ID     = 32'h53500100;
+    localparam [31:0] BLOCK_ID     = 32'h53500101;
     localparam [31:0] CLAMP_RESET  = 32'h7FFF8000;
 
     localparam [7:0] ADDRESS_ID          = 8'h00;
@@ -249,7 +250,20 @@
             tiles_q <= tiles_q + 16'd1;
     end
 
-    wire [31:0] status_value = {27'd0, ignored_q, mbist_fail, mbist_done, engine_busy,
+    // Sticky result stall, cleared by a STATUS read. A stall in the read's
+    // own cycle sets it again.
+    reg stall_q;
+
+    always @(posedge clk) begin
+        if (rst)
+            stall_q <= 1'b0;
+        else if (result_stall)
+            stall_q <= 1'b1;
+        else if (read && select_status)
+            stall_q <= 1'b0;
+    end
+
+    wire [31:0] status_value = {26'd0, stall_q, ignored_q, mbist_fail, mbist_done, engine_busy,
                                 coef_shadow_full};
 
     // Read data
