module eca_tag_count
  import eca_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  rsv_valid,
  input  logic [TAG_BITS-1:0]   rsv_tag,
  input  logic [COUNT_BITS-1:0] rsv_count,

  input  logic                  beat_valid,
  input  logic [TAG_BITS-1:0]   beat_tag,
  output logic                  beat_keep
);

  logic [TAGS-1:0] rsv_hit;
  logic [TAGS-1:0] take;
  logic [COUNT_BITS-1:0] rsv_addend;

  // a grant and a kept beat of one tag in one cycle
  assign rsv_addend = |(rsv_hit & take) ? rsv_count - 1'b1 : rsv_count;

  assign beat_keep = |take;

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic [COUNT_BITS-1:0] unlanded;
    logic count_clk;

    assign rsv_hit[t] = rsv_valid && rsv_tag == TAG_BITS'(t);
    assign take[t] = beat_valid && beat_tag == TAG_BITS'(t) && unlanded != '0;

    eca_clock_gate u_gate (
      .clk(core_clk),
      .enable(rsv_hit[t] || take[t] || !core_rst_n),
      .scan_en(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!core_rst_n) begin
        unlanded <= '0;
      end else if (rsv_hit[t]) begin
        unlanded <= unlanded + rsv_addend;
      end else begin
        unlanded <= unlanded - 1'b1;
      end
    end
  end

endmodule
