--- a/model/sweetpea_model.sv
+++ b/model/sweetpea_model.sv
@@ -19,6 +19,7 @@
   localparam int ADDRESS_BEST_COST = 8'h23;
   localparam int ADDRESS_BEST_POS = 8'h24;
   localparam int ADDRESS_TILES = 8'h25;
+  localparam int ADDRESS_GRADE = 8'h26;
 
   // writable bits of the RW registers
   localparam int unsigned OP_MASK = 32'h1FF1_3333;
@@ -59,6 +60,9 @@
     int unsigned tiles_register;
     bit coef_write_ignored;
 
+    // The speed grade is fixed in the part, so reset() leaves it.
+    int unsigned grade;
+
     // engine state
     int window [ROWS][COLUMNS];
     int coef_active [ROWS][8];
@@ -176,6 +180,7 @@
         ADDRESS_BEST_COST: return best_cost_register;
         ADDRESS_BEST_POS: return best_pos_register;
         ADDRESS_TILES: return tiles_register;
+        ADDRESS_GRADE: return grade;
         default: begin
           if (address >= ADDRESS_SLOT && address < ADDRESS_SLOT + SLOTS)
             return slot_register[address - ADDRESS_SLOT];
