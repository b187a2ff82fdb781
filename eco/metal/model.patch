--- a/model/sweetpea_model.sv
+++ b/model/sweetpea_model.sv
@@ -4,7 +4,7 @@
   localparam int ROWS = 8;
   localparam int COLUMNS = 20;
   localparam int SLOTS = 5;
-  localparam int unsigned ID_VALUE = 32'h5350_0100;
+  localparam int unsigned ID_VALUE = 32'h5350_0101;
 
   // register addresses
   localparam int ADDRESS_ID = 8'h00;
