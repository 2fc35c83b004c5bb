module eca_csr_front
  import eca_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     csr_req,
  input  logic                     csr_write,
  input  logic [CSR_ADDR_BITS-1:0] csr_addr,
  input  logic [CSR_DATA_BITS-1:0] csr_wdata,
  output logic                     csr_ack,
  output logic [CSR_DATA_BITS-1:0] csr_rdata,

  output logic                     cross_req,
  output logic                     cross_write,
  output logic [CSR_ADDR_BITS-1:0] cross_addr,
  output logic [CSR_DATA_BITS-1:0] cross_wdata,
  input  logic                     cross_ack,
  input  logic [CSR_DATA_BITS-1:0] cross_rdata
);

  logic ack_seen;
  logic start;
  logic finish;
  logic hold_clk;
  logic read_clk;

  eca_sync2 u_ack_sync (
    .clk(clk),
    .d(cross_ack),
    .q(ack_seen)
  );

  // a crossing starts only once the core has dropped the previous acknowledge
  assign start = csr_req & !csr_ack & !cross_req & !ack_seen;
  assign finish = cross_req & ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_req <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      if (start) begin
        cross_req <= 1'b1;
      end else if (finish) begin
        cross_req <= 1'b0;
      end
      if (finish) begin
        csr_ack <= 1'b1;
      end else if (!csr_req) begin
        csr_ack <= 1'b0;
      end
    end
  end

  // the request holding registers have no reset, because a register reset must not change them
  // while the core samples them
  eca_clock_gate u_hold_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    cross_write <= csr_write;
    cross_addr <= csr_addr;
    cross_wdata <= csr_wdata;
  end

  // read data
  eca_clock_gate u_read_gate (
    .clk(clk),
    .enable(finish | !rst_n),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      csr_rdata <= '0;
    end else begin
      csr_rdata <= cross_rdata;
    end
  end

endmodule
