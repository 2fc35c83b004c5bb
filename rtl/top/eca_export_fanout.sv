module eca_export_fanout
  import eca_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   exp_valid,
  input  logic [DATA_BITS-1:0]   exp_data,
  input  logic [2:0]             exp_slice,
  input  logic [TAG_BITS-1:0]    exp_tag,
  input  logic [TARGET_BITS-1:0] exp_target,
  input  logic [FORMAT_BITS-1:0] exp_format,
  input  logic [QUAD_BITS-1:0]   exp_quad,
  input  logic [MASK_BITS-1:0]   exp_mask,
  output logic                   exp_ready,

  output logic [SLICES-1:0]      beat_valid,
  output logic [DATA_BITS-1:0]   beat_data [2],
  output logic [TAG_BITS-1:0]    beat_tag [2],
  output logic [TARGET_BITS-1:0] beat_target [2],
  output logic [FORMAT_BITS-1:0] beat_format [2],
  output logic [QUAD_BITS-1:0]   beat_quad [2],
  output logic [MASK_BITS-1:0]   beat_mask [2]
);

  localparam int HALF = SLICES / 2;

  logic                   accept;
  logic                   input_clk;
  logic [SLICES-1:0]      input_valid;
  logic [DATA_BITS-1:0]   input_data;
  logic [TAG_BITS-1:0]    input_tag;
  logic [TARGET_BITS-1:0] input_target;
  logic [FORMAT_BITS-1:0] input_format;
  logic [QUAD_BITS-1:0]   input_quad;
  logic [MASK_BITS-1:0]   input_mask;

  // input register at the pins
  assign accept = exp_valid & exp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_ready <= 1'b0;
      input_valid <= '0;
    end else begin
      exp_ready <= 1'b1;
      input_valid <= accept ? (SLICES'(1) << exp_slice) : '0;
    end
  end

  eca_clock_gate u_input_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= exp_data;
    input_tag <= exp_tag;
    input_target <= exp_target;
    input_format <= exp_format;
    input_quad <= exp_quad;
    input_mask <= exp_mask;
  end

  // west copy for slices 0 to 3, east copy for slices 4 to 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= input_valid;
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_copy
    logic                   copy_clk;
    logic [DATA_BITS-1:0]   data;
    logic [TAG_BITS-1:0]    tag;
    logic [TARGET_BITS-1:0] target;
    logic [FORMAT_BITS-1:0] format;
    logic [QUAD_BITS-1:0]   quad;
    logic [MASK_BITS-1:0]   mask;

    eca_clock_gate u_gate (
      .clk(clk),
      .enable(|input_valid[side*HALF +: HALF]),
      .scan_en(scan_en),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      data <= input_data;
      tag <= input_tag;
      target <= input_target;
      format <= input_format;
      quad <= input_quad;
      mask <= input_mask;
    end

    assign beat_data[side] = data;
    assign beat_tag[side] = tag;
    assign beat_target[side] = target;
    assign beat_format[side] = format;
    assign beat_quad[side] = quad;
    assign beat_mask[side] = mask;
  end

endmodule
