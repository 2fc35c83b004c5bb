--- a/rtl/top/eca_csr_regs.sv
+++ b/rtl/top/eca_csr_regs.sv
@@ -13,6 +13,7 @@
   output logic [CSR_DATA_BITS-1:0]          cross_rdata,
 
   output logic                              hold,
+  output logic                              reserve_off,
 
   input  logic [1:0]                        queue_pending,
   input  logic                              expected_valid,
@@ -45,7 +46,7 @@
   localparam logic [CSR_ADDR_BITS-1:0] ADDR_CREDIT_ERROR = 8'h48;
 
   localparam logic [15:0] ID_CODE = 16'heca0;
-  localparam logic [7:0]  ID_VERSION = 8'h02;
+  localparam logic [7:0]  ID_VERSION = 8'h03;
 
   logic                     req_seen;
   logic [5:0]               holdoff_left;
@@ -113,7 +114,7 @@
     read_value = '0;
     case (cross_addr)
       ADDR_ID: read_value = {ID_CODE, ID_VERSION, 8'(SLOTS)};
-      ADDR_CONTROL: read_value = {31'b0, hold};
+      ADDR_CONTROL: read_value = {30'b0, reserve_off, hold};
       ADDR_STATUS: read_value = {expected_seq, 7'b0, expected_valid, 6'b0, queue_pending};
       ADDR_TRACKER: read_value = {9'b0, open_entries, 2'b0, next_tag, 2'b0, head_tag};
       ADDR_HEAD_WAVE: read_value = head_wave;
@@ -139,8 +140,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       hold <= 1'b0;
+      reserve_off <= 1'b0;
     end else if (write_control) begin
       hold <= cross_wdata[0];
+      reserve_off <= cross_wdata[1];
     end
   end
 
--- a/rtl/top/eca_res_queue.sv
+++ b/rtl/top/eca_res_queue.sv
@@ -10,6 +10,7 @@
   output logic                        res_ready,
 
   input  logic                        answer,
+  input  logic                        reserve_off,
   output logic                        head_valid,
   output logic [WAVE_BITS-1:0]        head_wave,
   output logic [SEQ_BITS-1:0]         head_seq,
@@ -95,7 +96,7 @@
     assign product = OUTSTANDING_BITS'(count) * OUTSTANDING_BITS'(targets);
 
     assign entry_data[e] = data;
-    assign entry_count_error[e] = (count == '0) | (count > COUNT_BITS'(SLOTS - GRANT_RESERVE));
+    assign entry_count_error[e] = (count == '0) | (count > (reserve_off ? COUNT_BITS'(SLOTS) : COUNT_BITS'(SLOTS - GRANT_RESERVE)));
     assign entry_mask_error[e] = (mask == '0);
     assign entry_outstanding[e] = (entry_count_error[e] | entry_mask_error[e]) ? '0 : product;
   end
@@ -116,7 +117,7 @@
     head_wave <= next_word[63:32];
     head_seq <= next_word[31:16];
     head_mask <= next_word[15:8];
-    head_compare <= next_word[7:0] + COUNT_BITS'(GRANT_RESERVE);
+    head_compare <= reserve_off ? next_word[7:0] : next_word[7:0] + COUNT_BITS'(GRANT_RESERVE);
     head_decrement <= next_word[7:0];
     head_outstanding <= entry_outstanding[read_ptr];
     head_count_error <= entry_count_error[read_ptr];
--- a/rtl/top/eca_top.sv
+++ b/rtl/top/eca_top.sv
@@ -64,6 +64,7 @@
   logic [1:0]                        queue_pending;
 
   logic                              hold;
+  logic                              reserve_off;
   logic                              entry_release;
   logic [SLICES-1:0]                 rsv_valid;
   logic [TAG_BITS-1:0]               rsv_tag [2];
@@ -147,6 +148,7 @@
     .res_data(res_data),
     .res_ready(res_ready),
     .answer(answer),
+    .reserve_off(reserve_off),
     .head_valid(head_valid),
     .head_wave(head_wave),
     .head_seq(head_seq),
@@ -276,6 +278,7 @@
     .cross_ack(cross_ack),
     .cross_rdata(cross_rdata),
     .hold(hold),
+    .reserve_off(reserve_off),
     .queue_pending(queue_pending),
     .expected_valid(expected_valid),
     .expected_seq(expected_seq),
