module eca_csr_regs
  import eca_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              cross_req,
  input  logic                              cross_write,
  input  logic [CSR_ADDR_BITS-1:0]          cross_addr,
  input  logic [CSR_DATA_BITS-1:0]          cross_wdata,
  output logic                              cross_ack,
  output logic [CSR_DATA_BITS-1:0]          cross_rdata,

  output logic                              hold,

  input  logic [1:0]                        queue_pending,
  input  logic                              expected_valid,
  input  logic [SEQ_BITS-1:0]               expected_seq,
  input  logic [TAG_BITS:0]                 open_entries,
  input  logic [TAG_BITS-1:0]               next_tag,
  input  logic [TAG_BITS-1:0]               head_tag,
  input  logic [WAVE_BITS-1:0]              head_wave,
  input  logic [OUTSTANDING_BITS-1:0]       head_outstanding,
  input  logic [SLICES-1:0][COUNT_BITS-1:0] free_count,

  input  logic                              refused_seq,
  input  logic                              refused_count,
  input  logic                              refused_mask,
  input  logic [WAVE_BITS-1:0]              refused_wave,
  input  logic [SLICES-1:0]                 drop_valid
);

  localparam logic [CSR_ADDR_BITS-1:0] ADDR_ID = 8'h00;
  localparam logic [CSR_ADDR_BITS-1:0] ADDR_CONTROL = 8'h04;
  localparam logic [CSR_ADDR_BITS-1:0] ADDR_STATUS = 8'h08;
  localparam logic [CSR_ADDR_BITS-1:0] ADDR_TRACKER = 8'h0c;
  localparam logic [CSR_ADDR_BITS-1:0] ADDR_HEAD_WAVE = 8'h10;
  localparam logic [CSR_ADDR_BITS-1:0] ADDR_HEAD_OUTSTANDING = 8'h14;
  localparam logic [CSR_ADDR_BITS-1:0] ADDR_FREE_COUNT = 8'h20;
  localparam logic [CSR_ADDR_BITS-1:0] ADDR_ERROR = 8'h40;
  localparam logic [CSR_ADDR_BITS-1:0] ADDR_ERROR_WAVE = 8'h44;

  localparam logic [15:0] ID_CODE = 16'heca0;
  localparam logic [7:0]  ID_VERSION = 8'h01;

  logic                     req_seen;
  logic [5:0]               holdoff_left;
  logic                     serving;
  logic                     access;
  logic                     write_control;
  logic                     write_error;
  logic [CSR_DATA_BITS-1:0] read_value;
  logic                     read_clk;
  logic                     wave_clk;
  logic                     refused;

  logic                     error_seq;
  logic                     error_count;
  logic                     error_mask;
  logic [SLICES-1:0]        error_drop;
  logic [WAVE_BITS-1:0]     error_wave;

  eca_sync2 u_req_sync (
    .clk(clk),
    .d(cross_req),
    .q(req_seen)
  );

  // after a core reset, requests wait until an access acknowledged before the reset is withdrawn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_left <= 6'(CSR_HOLDOFF_CYCLES);
    end else if (!serving) begin
      holdoff_left <= holdoff_left - 1'b1;
    end
  end

  assign serving = (holdoff_left == '0);

  // handshake
  assign access = serving & req_seen & !cross_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_ack <= 1'b0;
    end else if (!req_seen) begin
      cross_ack <= 1'b0;
    end else if (access) begin
      cross_ack <= 1'b1;
    end
  end

  // the read data holding register has no reset, because a core reset must not change it while
  // the register side samples it
  eca_clock_gate u_read_gate (
    .clk(clk),
    .enable(access),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    cross_rdata <= cross_write ? '0 : read_value;
  end

  // register map
  always_comb begin
    read_value = '0;
    case (cross_addr)
      ADDR_ID: read_value = {ID_CODE, ID_VERSION, 8'(SLOTS)};
      ADDR_CONTROL: read_value = {31'b0, hold};
      ADDR_STATUS: read_value = {expected_seq, 7'b0, expected_valid, 6'b0, queue_pending};
      ADDR_TRACKER: read_value = {9'b0, open_entries, 2'b0, next_tag, 2'b0, head_tag};
      ADDR_HEAD_WAVE: read_value = head_wave;
      ADDR_HEAD_OUTSTANDING: read_value = {21'b0, head_outstanding};
      ADDR_ERROR: read_value = {16'b0, error_drop, 5'b0, error_mask, error_count, error_seq};
      ADDR_ERROR_WAVE: read_value = error_wave;
      default: begin
        for (int i = 0; i < SLICES; i++) begin
          if (cross_addr == ADDR_FREE_COUNT + CSR_ADDR_BITS'(4 * i)) begin
            read_value = {24'b0, free_count[i]};
          end
        end
      end
    endcase
  end

  // writes
  assign write_control = access & cross_write & (cross_addr == ADDR_CONTROL);
  assign write_error = access & cross_write & (cross_addr == ADDR_ERROR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (write_control) begin
      hold <= cross_wdata[0];
    end
  end

  // sticky errors, set wins over clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_seq <= 1'b0;
      error_count <= 1'b0;
      error_mask <= 1'b0;
      error_drop <= '0;
    end else begin
      error_seq <= (error_seq & !(write_error & cross_wdata[0])) | refused_seq;
      error_count <= (error_count & !(write_error & cross_wdata[1])) | refused_count;
      error_mask <= (error_mask & !(write_error & cross_wdata[2])) | refused_mask;
      error_drop <= (error_drop & ~({SLICES{write_error}} & cross_wdata[15:8])) | drop_valid;
    end
  end

  // wave of the last refusal
  assign refused = refused_seq | refused_count | refused_mask;

  eca_clock_gate u_wave_gate (
    .clk(clk),
    .enable(refused | !rst_n),
    .scan_en(scan_en),
    .gated_clk(wave_clk)
  );

  always_ff @(posedge wave_clk) begin
    if (!rst_n) begin
      error_wave <= '0;
    end else begin
      error_wave <= refused_wave;
    end
  end

endmodule
