module eca_mix #(
  parameter int SUBWORD = 16
) (
  input  logic [63:0] first,
  input  logic [63:0] second,
  output logic [63:0] even,
  output logic [63:0] odd
);

  localparam int PAIRS = 64 / (2 * SUBWORD);

  // even interleaves the even subwords of both operands, odd the odd ones
  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    assign even[2*j*SUBWORD +: SUBWORD] = first[2*j*SUBWORD +: SUBWORD];
    assign even[(2*j+1)*SUBWORD +: SUBWORD] = second[2*j*SUBWORD +: SUBWORD];
    assign odd[2*j*SUBWORD +: SUBWORD] = first[(2*j+1)*SUBWORD +: SUBWORD];
    assign odd[(2*j+1)*SUBWORD +: SUBWORD] = second[(2*j+1)*SUBWORD +: SUBWORD];
  end

endmodule
