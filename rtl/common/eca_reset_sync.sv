module eca_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= '0;
    end else begin
      stages <= (stages << 1) | STAGES'(1);
    end
  end

  // scan test drives the reset straight from its pin. the select is built
  // from kit cells, because a synthesized mux can keep a consensus term that
  // leaves the raw pin a path into functional logic with test_mode at 0.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(functional_mode),
    .B2(stages[STAGES-1]),
    .Y(rst_out_n)
  );

endmodule
