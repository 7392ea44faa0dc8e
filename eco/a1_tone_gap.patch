--- a/rtl/cmd_ingest.sv
+++ b/rtl/cmd_ingest.sv
@@ -377,21 +377,33 @@
     end
   end
 
-  // Reserved status bit and its clear, for the tone-gap flag
-  // Both ends are kit cells that synthesis keeps by name, so that the nets to and from the register
-  // file are already routed and revision A1 rewires only inside ingest. The clear buffer's output
-  // is open until then.
+  // Tone-gap flag
+  // Set by every phase that MISMATCHES counts and cleared by the STATUS[7] clear strobe. An event
+  // in the cycle of the clear wins, as it does for the counters. The flag drives the reserved
+  // status bit in place of the tie cell, which stays in the layout with its output open.
   logic clear_reserved_buffered;
-
-  cmd_tie_low u_reserved_tie (
-    .low (status_reserved)
-  );
+  logic tone_gap;
+  logic tone_gap_held;
+  logic tone_gap_next;
 
   cmd_spare_buffer u_clear_end (
     .value    (clear_reserved),
     .buffered (clear_reserved_buffered)
   );
 
+  assign tone_gap_held = tone_gap | event_mismatch;
+  assign tone_gap_next = clear_reserved_buffered ? event_mismatch : tone_gap_held;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tone_gap <= 1'b0;
+    end else begin
+      tone_gap <= tone_gap_next;
+    end
+  end
+
+  assign status_reserved = tone_gap;
+
   // Mean read
   // The read repeats while the phase waits in stage 1; only the last one is used.
   assign varmean_1_en = s1_valid & s1_in_frame;
