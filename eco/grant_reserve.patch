--- a/rtl/pkg/eca_pkg.sv
+++ b/rtl/pkg/eca_pkg.sv
@@ -4,6 +4,7 @@
   localparam int SLOTS = 128;
   localparam int SLICES = 8;
   localparam int TAGS = 64;
+  localparam int GRANT_RESERVE = 2;
 
   // field widths
   localparam int SLOT_BITS = 7;
--- a/rtl/top/eca_res_queue.sv
+++ b/rtl/top/eca_res_queue.sv
@@ -95,7 +95,7 @@
     assign product = OUTSTANDING_BITS'(count) * OUTSTANDING_BITS'(targets);
 
     assign entry_data[e] = data;
-    assign entry_count_error[e] = (count == '0) | (count > COUNT_BITS'(SLOTS));
+    assign entry_count_error[e] = (count == '0) | (count > COUNT_BITS'(SLOTS - GRANT_RESERVE));
     assign entry_mask_error[e] = (mask == '0);
     assign entry_outstanding[e] = (entry_count_error[e] | entry_mask_error[e]) ? '0 : product;
   end
@@ -116,7 +116,7 @@
     head_wave <= next_word[63:32];
     head_seq <= next_word[31:16];
     head_mask <= next_word[15:8];
-    head_compare <= next_word[7:0];
+    head_compare <= next_word[7:0] + COUNT_BITS'(GRANT_RESERVE);
     head_decrement <= next_word[7:0];
     head_outstanding <= entry_outstanding[read_ptr];
     head_count_error <= entry_count_error[read_ptr];
