--- a/rtl/common/eca_reset_sync.sv
+++ b/rtl/common/eca_reset_sync.sv
@@ -9,12 +9,10 @@
 
   logic [STAGES-1:0] stages;
 
-  always_ff @(posedge clk or negedge rst_in_n) begin
-    if (!rst_in_n) begin
-      stages <= '0;
-    end else begin
-      stages <= (stages << 1) | STAGES'(1);
-    end
+  // the pin's fall passes the stages as its rise does, so every register
+  // behind them sees the reset change only at a clock edge
+  always_ff @(posedge clk) begin
+    stages <= (stages << 1) | STAGES'(rst_in_n);
   end
 
   // scan test drives the reset straight from its pin. the select is built
--- a/rtl/top/eca_top.sv
+++ b/rtl/top/eca_top.sv
@@ -123,8 +123,8 @@
     .rst_out_n(reg_rst_sync_n)
   );
 
-  // slice resets are one stage behind the top's and clear asynchronously with it, which puts the
-  // slices into reset at the same edge as the top
+  // slice resets are one stage behind the top's, so each slice enters and leaves reset one
+  // edge after the top
   for (genvar i = 0; i < SLICES; i++) begin : g_slice_reset
     eca_reset_sync #(
       .STAGES(1)
