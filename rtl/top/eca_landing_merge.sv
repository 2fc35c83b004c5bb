module eca_landing_merge
  import eca_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [SLICES-1:0]               land_valid,
  input  logic [SLICES-1:0][TAG_BITS-1:0] land_tag,

  output logic                            landing_valid,
  output logic [TAG_BITS-1:0]             landing_tag
);

  logic [SLICES-1:0]               pending;
  logic [SLICES-1:0][TAG_BITS-1:0] pending_tag;
  logic [SLICES-1:0]               take;

  // one landing a cycle, lowest slice first
  assign take = pending & (~pending + 1'b1);
  assign landing_valid = |pending;

  always_comb begin
    landing_tag = '0;
    for (int s = 0; s < SLICES; s++) begin
      landing_tag = landing_tag | ({TAG_BITS{take[s]}} & pending_tag[s]);
    end
  end

  // landings of one cycle in several slices wait here for their turn, which legal traffic never needs
  // because the export bus carries one beat a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= land_valid | (pending & ~take);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (land_valid[s]) begin
        pending_tag[s] <= land_tag[s];
      end
    end
  end

endmodule
