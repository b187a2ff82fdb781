--- a/model/sweetpea_model.sv
+++ b/model/sweetpea_model.sv
@@ -71,6 +71,8 @@
     int results [$];
     int best_position;
     longint best_cost;
+    longint second_cost;
+    bit second_valid;
 
     function void reset();
       op_register = 0;
@@ -326,12 +328,28 @@
       for (int k = 0; k < count; k++) begin
         full = full_value(segments[k]);
         results.push_back(clamp_value(full));
-        if (k == 0) begin
-          if (best_on() && (best_position < 0 || full < best_cost)) begin
-            best_position = position;
-            best_cost = full;
-          end
-        end
+        if (k == 0 && best_on())
+          take_cost(position, full);
+      end
+    endfunction
+
+    // The first position clears the second-best cost, a new best pushes the
+    // old one down, and any other cost replaces a second that is missing or
+    // strictly higher.
+    function void take_cost(int position, longint cost);
+      if (best_position < 0) begin
+        best_position = position;
+        best_cost = cost;
+        second_cost = 0;
+        second_valid = 0;
+      end else if (cost < best_cost) begin
+        second_cost = best_cost;
+        second_valid = 1;
+        best_position = position;
+        best_cost = cost;
+      end else if (!second_valid || cost < second_cost) begin
+        second_cost = cost;
+        second_valid = 1;
       end
     endfunction
 
@@ -355,6 +373,8 @@
       results.delete();
       best_position = -1;
       best_cost = 0;
+      second_cost = 0;
+      second_valid = 0;
 
       for (int t = 0; t < width; t++) begin
         int column[ROWS];
@@ -389,6 +409,10 @@
         record.data = '0;
         record.data[23:0] = best_cost[23:0];
         record.data[41:32] = best_position[9:0];
+        if (second_valid) begin
+          record.data[87:64] = second_cost[23:0];
+          record.data[88] = 1'b1;
+        end
         record.data[127] = 1'b1;
         record.last = 1;
         produced.push_back(record);
