module eca_credit
  import eca_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 credit_valid,
  input  logic [SLOT_BITS-1:0] credit_slot,
  input  logic [SLOTS-1:0]     slot_sent,
  output logic                 credit_accept,

  output logic                 free_inc
);

  // credit for a slot that is not sent
  logic credit_drop;
  logic accepted;

  assign credit_drop = credit_valid && !slot_sent[credit_slot];
  assign credit_accept = credit_valid && !credit_drop;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      accepted <= 1'b0;
      free_inc <= 1'b0;
    end else begin
      accepted <= credit_accept;
      free_inc <= accepted;
    end
  end

endmodule
