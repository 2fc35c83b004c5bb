--- a/rtl/slice/eca_credit.sv
+++ b/rtl/slice/eca_credit.sv
@@ -9,12 +9,16 @@
   input  logic [SLOTS-1:0]     slot_sent,
   output logic                 credit_accept,
 
-  output logic                 free_inc
+  output logic                 free_inc,
+
+  output logic                 credit_error,
+  input  logic                 credit_error_clear
 );
 
   // credit for a slot that is not sent
   logic credit_drop;
   logic accepted;
+  logic drop_seen;
 
   assign credit_drop = credit_valid && !slot_sent[credit_slot];
   assign credit_accept = credit_valid && !credit_drop;
@@ -29,4 +33,16 @@
     end
   end
 
+  // A drop sets the flag in its own cycle and again in the next through drop_seen, because the
+  // clear arrives one cycle after its access and must not take a drop that the access did not read.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      drop_seen <= 1'b0;
+      credit_error <= 1'b0;
+    end else begin
+      drop_seen <= credit_drop;
+      credit_error <= (credit_error & !credit_error_clear) | credit_drop | drop_seen;
+    end
+  end
+
 endmodule
--- a/rtl/slice/eca_slice.sv
+++ b/rtl/slice/eca_slice.sv
@@ -28,6 +28,8 @@
   output logic [TAG_BITS-1:0]     land_tag,
   output logic                    drop_valid,
   output logic                    free_inc,
+  output logic                    credit_error,
+  input  logic                    credit_error_clear,
 
   output logic                    bk_valid,
   output logic [DATA_BITS-1:0]    bk_data,
@@ -298,7 +300,9 @@
     .credit_slot(cr_slot_q),
     .slot_sent(slot_sent),
     .credit_accept(credit_accept),
-    .free_inc(free_inc)
+    .free_inc(free_inc),
+    .credit_error(credit_error),
+    .credit_error_clear(credit_error_clear)
   );
 
 endmodule
--- a/rtl/top/eca_csr_regs.sv
+++ b/rtl/top/eca_csr_regs.sv
@@ -28,7 +28,9 @@
   input  logic                              refused_count,
   input  logic                              refused_mask,
   input  logic [WAVE_BITS-1:0]              refused_wave,
-  input  logic [SLICES-1:0]                 drop_valid
+  input  logic [SLICES-1:0]                 drop_valid,
+  input  logic [SLICES-1:0]                 credit_error,
+  output logic [SLICES-1:0]                 credit_error_clear
 );
 
   localparam logic [CSR_ADDR_BITS-1:0] ADDR_ID = 8'h00;
@@ -40,9 +42,10 @@
   localparam logic [CSR_ADDR_BITS-1:0] ADDR_FREE_COUNT = 8'h20;
   localparam logic [CSR_ADDR_BITS-1:0] ADDR_ERROR = 8'h40;
   localparam logic [CSR_ADDR_BITS-1:0] ADDR_ERROR_WAVE = 8'h44;
+  localparam logic [CSR_ADDR_BITS-1:0] ADDR_CREDIT_ERROR = 8'h48;
 
   localparam logic [15:0] ID_CODE = 16'heca0;
-  localparam logic [7:0]  ID_VERSION = 8'h01;
+  localparam logic [7:0]  ID_VERSION = 8'h02;
 
   logic                     req_seen;
   logic [5:0]               holdoff_left;
@@ -50,6 +53,7 @@
   logic                     access;
   logic                     write_control;
   logic                     write_error;
+  logic                     write_credit_error;
   logic [CSR_DATA_BITS-1:0] read_value;
   logic                     read_clk;
   logic                     wave_clk;
@@ -116,6 +120,7 @@
       ADDR_HEAD_OUTSTANDING: read_value = {21'b0, head_outstanding};
       ADDR_ERROR: read_value = {16'b0, error_drop, 5'b0, error_mask, error_count, error_seq};
       ADDR_ERROR_WAVE: read_value = error_wave;
+      ADDR_CREDIT_ERROR: read_value = {24'b0, credit_error};
       default: begin
         for (int i = 0; i < SLICES; i++) begin
           if (cross_addr == ADDR_FREE_COUNT + CSR_ADDR_BITS'(4 * i)) begin
@@ -129,6 +134,7 @@
   // writes
   assign write_control = access & cross_write & (cross_addr == ADDR_CONTROL);
   assign write_error = access & cross_write & (cross_addr == ADDR_ERROR);
+  assign write_credit_error = access & cross_write & (cross_addr == ADDR_CREDIT_ERROR);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -138,6 +144,15 @@
     end
   end
 
+  // credit error clears to the slices
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      credit_error_clear <= '0;
+    end else begin
+      credit_error_clear <= {SLICES{write_credit_error}} & cross_wdata[SLICES-1:0];
+    end
+  end
+
   // sticky errors, set wins over clear
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/top/eca_top.sv
+++ b/rtl/top/eca_top.sv
@@ -100,6 +100,8 @@
   logic [SLICES-1:0][TAG_BITS-1:0]   land_tag;
   logic [SLICES-1:0]                 drop_valid;
   logic [SLICES-1:0]                 free_inc;
+  logic [SLICES-1:0]                 credit_error;
+  logic [SLICES-1:0]                 credit_error_clear;
 
   logic                              cross_req;
   logic                              cross_write;
@@ -287,7 +289,9 @@
     .refused_count(refused_count),
     .refused_mask(refused_mask),
     .refused_wave(res_grant_wave),
-    .drop_valid(drop_valid)
+    .drop_valid(drop_valid),
+    .credit_error(credit_error),
+    .credit_error_clear(credit_error_clear)
   );
 
   // slices
@@ -317,6 +321,8 @@
       .land_tag(land_tag[i]),
       .drop_valid(drop_valid[i]),
       .free_inc(free_inc[i]),
+      .credit_error(credit_error[i]),
+      .credit_error_clear(credit_error_clear[i]),
       .bk_valid(bk_valid[i]),
       .bk_data(bk_data[DATA_BITS*i +: DATA_BITS]),
       .bk_slot(bk_slot[SLOT_BITS*i +: SLOT_BITS]),
