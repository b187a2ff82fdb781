--- a/design.json
+++ b/design.json
@@ -25,8 +25,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.943,
-      "target_ns": 0.943
+      "period_ns": 0.855,
+      "target_ns": 0.855
     },
     {
       "port": "ring_clk",
@@ -80,7 +80,7 @@
   "flow": {
     "config": null,
     "sdc": [
-      "constraints/sweetpea_func.sdc"
+      "constraints/sweetpea_fast_func.sdc"
     ]
   },
   "goal": null,
