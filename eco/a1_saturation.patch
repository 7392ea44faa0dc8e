--- a/rtl/cmd_project.sv
+++ b/rtl/cmd_project.sv
@@ -452,14 +452,20 @@
   end
 
   // Output word
-  // The range check is taken from the registered full-width value, so a saturating stage can be
-  // placed in front of the output entries with most of the cycle left.
+  // The range check is taken from the registered full-width value, so the saturating stage sits
+  // in front of the output entries with most of the cycle left. In range, bit 25 equals bit 15,
+  // so the limit's sign bit needs no select.
   logic        out_of_range;
+  logic [15:0] phase_limit;
+  logic [15:0] phase_saturated;
   logic [15:0] phase_field;
   logic [31:0] phase_word;
 
   assign out_of_range = queue_value[0][25:15] != {11{queue_value[0][15]}};
-  assign phase_field = queue_missing[0] ? 16'd0 : queue_value[0][15:0];
+  assign phase_limit = {queue_value[0][25], {15{!queue_value[0][25]}}};
+  assign phase_saturated[15] = queue_value[0][25];
+  assign phase_saturated[14:0] = out_of_range ? phase_limit[14:0] : queue_value[0][14:0];
+  assign phase_field = queue_missing[0] ? 16'd0 : phase_saturated;
   assign phase_word = {word_format[31:17], queue_missing[0], phase_field};
 
   logic [31:0] next_word;
