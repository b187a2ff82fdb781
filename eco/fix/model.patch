--- a/model/sweetpea_model.sv
+++ b/model/sweetpea_model.sv
@@ -184,8 +184,10 @@
       endcase
     endfunction
 
-    // coefficient beat c carries column c
+    // Coefficient beat c carries column c. A beat reopens a shadow copy that
+    // COEF_COMMIT closed, and the eighth beat closes it again.
     function void coefficient_beat(logic [127:0] data);
+      shadow_full = 0;
       for (int r = 0; r < ROWS; r++)
         coef_shadow[r][coef_beat_count] = data[16 * r +: 8];
       coef_beat_count++;
