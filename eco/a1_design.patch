--- a/design.json
+++ b/design.json
@@ -1,30 +1,29 @@
 {
   "top": "akikiki_cmd",
   "files": [
-    "rtl/cmd_sram_512x32.sv",
-    "rtl/cmd_sram_256x32.sv",
-    "rtl/cmd_clock_gate.sv",
-    "rtl/cmd_reset_sync.sv",
-    "rtl/cmd_status.sv",
-    "rtl/cmd_regs.sv",
-    "rtl/cmd_mult.sv",
-    "rtl/cmd_split_multiplier.sv",
-    "rtl/cmd_scale_multiplier.sv",
-    "rtl/cmd_square_root.sv",
-    "rtl/cmd_reciprocal.sv",
-    "rtl/cmd_normalizer.sv",
-    "rtl/cmd_tie_low.sv",
-    "rtl/cmd_spare_buffer.sv",
-    "rtl/cmd_ingest.sv",
-    "rtl/cmd_project.sv",
-    "rtl/cmd_fetch.sv",
-    "rtl/cmd_update.sv",
-    "rtl/cmd_variance.sv",
-    "rtl/cmd_lane.sv",
-    "rtl/cmd_reduce.sv",
-    "rtl/cmd_cluster.sv",
-    "rtl/cmd_sequencer.sv",
-    "rtl/akikiki_cmd.sv"
+    "build/a1/rtl/cmd_sram_512x32.sv",
+    "build/a1/rtl/cmd_sram_256x32.sv",
+    "build/a1/rtl/cmd_clock_gate.sv",
+    "build/a1/rtl/cmd_reset_sync.sv",
+    "build/a1/rtl/cmd_status.sv",
+    "build/a1/rtl/cmd_regs.sv",
+    "build/a1/rtl/cmd_mult.sv",
+    "build/a1/rtl/cmd_split_multiplier.sv",
+    "build/a1/rtl/cmd_scale_multiplier.sv",
+    "build/a1/rtl/cmd_square_root.sv",
+    "build/a1/rtl/cmd_reciprocal.sv",
+    "build/a1/rtl/cmd_normalizer.sv",
+    "build/a1/rtl/cmd_spare_buffer.sv",
+    "build/a1/rtl/cmd_ingest.sv",
+    "build/a1/rtl/cmd_project.sv",
+    "build/a1/rtl/cmd_fetch.sv",
+    "build/a1/rtl/cmd_update.sv",
+    "build/a1/rtl/cmd_variance.sv",
+    "build/a1/rtl/cmd_lane.sv",
+    "build/a1/rtl/cmd_reduce.sv",
+    "build/a1/rtl/cmd_cluster.sv",
+    "build/a1/rtl/cmd_sequencer.sv",
+    "build/a1/rtl/akikiki_cmd.sv"
   ],
   "inc": [],
   "clocks": [
@@ -65,17 +64,17 @@
     ],
     "seconds": 20,
     "plusargs": [
-      "+test=workload",
-      "+test=spread",
-      "+test=backpressure",
-      "+test=settings",
-      "+test=tones",
-      "+test=kinds",
-      "+test=resets",
-      "+test=clear",
-      "+test=floor",
-      "+test=gaps",
-      "+test=power"
+      "+revision=a1 +test=workload",
+      "+revision=a1 +test=spread",
+      "+revision=a1 +test=backpressure",
+      "+revision=a1 +test=settings",
+      "+revision=a1 +test=tones",
+      "+revision=a1 +test=kinds",
+      "+revision=a1 +test=resets",
+      "+revision=a1 +test=clear",
+      "+revision=a1 +test=floor",
+      "+revision=a1 +test=gaps",
+      "+revision=a1 +test=power"
     ]
   },
   "spec": "doc/plan.rst",
