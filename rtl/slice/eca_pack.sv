module eca_pack
  import eca_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  logic                   beat_valid,
  input  logic                   beat_keep,
  input  logic [DATA_BITS-1:0]   beat_data,
  input  logic [TAG_BITS-1:0]    beat_tag,
  input  logic [TARGET_BITS-1:0] beat_target,
  input  logic [FORMAT_BITS-1:0] beat_format,
  input  logic [QUAD_BITS-1:0]   beat_quad,
  input  logic [MASK_BITS-1:0]   beat_mask,

  output logic                   pixel_valid,
  output logic                   pixel_keep,
  output logic [DATA_BITS-1:0]   pixel_data,
  output logic [TAG_BITS-1:0]    pixel_tag,
  output logic [TARGET_BITS-1:0] pixel_target,
  output logic [QUAD_BITS-1:0]   pixel_quad,
  output logic [MASK_BITS-1:0]   pixel_mask
);

  localparam logic [1:0] FORMAT_RGBA16 = 2'd0;
  localparam logic [1:0] FORMAT_RGBA8 = 2'd1;
  localparam logic [1:0] FORMAT_RG16 = 2'd2;

  function automatic logic [PIXEL_BITS-1:0] format_pixel(
    input logic [PIXEL_BITS-1:0] pixel,
    input logic [1:0] format
  );
    case (format)
      FORMAT_RGBA16: format_pixel = pixel;
      FORMAT_RGBA8: format_pixel = {32'd0, pixel[63:56], pixel[47:40], pixel[31:24], pixel[15:8]};
      FORMAT_RG16: format_pixel = {32'd0, pixel[31:0]};
      default: format_pixel = {48'd0, pixel[15:0]};
    endcase
  endfunction

  // mix at 16 bits
  logic [PIXEL_BITS-1:0] red;
  logic [PIXEL_BITS-1:0] green;
  logic [PIXEL_BITS-1:0] blue;
  logic [PIXEL_BITS-1:0] alpha;
  logic [DATA_BITS-1:0] mixed;

  assign red = beat_data[0 +: PIXEL_BITS];
  assign green = beat_data[PIXEL_BITS +: PIXEL_BITS];
  assign blue = beat_data[2*PIXEL_BITS +: PIXEL_BITS];
  assign alpha = beat_data[3*PIXEL_BITS +: PIXEL_BITS];

  eca_mix #(.SUBWORD(16)) u_mix_red_green (
    .first(red),
    .second(green),
    .even(mixed[0 +: PIXEL_BITS]),
    .odd(mixed[PIXEL_BITS +: PIXEL_BITS])
  );

  eca_mix #(.SUBWORD(16)) u_mix_blue_alpha (
    .first(blue),
    .second(alpha),
    .even(mixed[2*PIXEL_BITS +: PIXEL_BITS]),
    .odd(mixed[3*PIXEL_BITS +: PIXEL_BITS])
  );

  // stage 1 register
  logic mix_valid;
  logic mix_keep;
  logic [DATA_BITS-1:0] mix_data;
  logic [TAG_BITS-1:0] mix_tag;
  logic [TARGET_BITS-1:0] mix_target;
  logic [FORMAT_BITS-1:0] mix_format;
  logic [QUAD_BITS-1:0] mix_quad;
  logic [MASK_BITS-1:0] mix_mask;
  logic mix_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= beat_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    mix_keep <= beat_keep;
  end

  eca_clock_gate u_gate_mix (
    .clk(core_clk),
    .enable(beat_valid),
    .scan_en(scan_en),
    .gated_clk(mix_clk)
  );

  always_ff @(posedge mix_clk) begin
    mix_data <= mixed;
    mix_tag <= beat_tag;
    mix_target <= beat_target;
    mix_format <= beat_format;
    mix_quad <= beat_quad;
    mix_mask <= beat_mask;
  end

  // mix at 32 bits
  logic [PIXEL_BITS-1:0] pixel_word [4];

  eca_mix #(.SUBWORD(32)) u_mix_even (
    .first(mix_data[0 +: PIXEL_BITS]),
    .second(mix_data[2*PIXEL_BITS +: PIXEL_BITS]),
    .even(pixel_word[0]),
    .odd(pixel_word[2])
  );

  eca_mix #(.SUBWORD(32)) u_mix_odd (
    .first(mix_data[PIXEL_BITS +: PIXEL_BITS]),
    .second(mix_data[3*PIXEL_BITS +: PIXEL_BITS]),
    .even(pixel_word[1]),
    .odd(pixel_word[3])
  );

  // orientation and format
  logic column_major;
  logic [PIXEL_BITS-1:0] oriented [4];
  logic [DATA_BITS-1:0] formatted;
  logic [MASK_BITS-1:0] oriented_mask;

  assign column_major = mix_format[2];
  assign oriented[0] = pixel_word[0];
  assign oriented[1] = column_major ? pixel_word[2] : pixel_word[1];
  assign oriented[2] = column_major ? pixel_word[1] : pixel_word[2];
  assign oriented[3] = pixel_word[3];
  assign oriented_mask = column_major ? {mix_mask[3], mix_mask[1], mix_mask[2], mix_mask[0]} : mix_mask;

  for (genvar k = 0; k < 4; k++) begin : g_format
    assign formatted[k*PIXEL_BITS +: PIXEL_BITS] = format_pixel(oriented[k], mix_format[1:0]);
  end

  // stage 2 register
  logic pixel_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= mix_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pixel_keep <= mix_keep;
  end

  eca_clock_gate u_gate_pixel (
    .clk(core_clk),
    .enable(mix_valid && mix_keep),
    .scan_en(scan_en),
    .gated_clk(pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_data <= formatted;
    pixel_tag <= mix_tag;
    pixel_target <= mix_target;
    pixel_quad <= mix_quad;
    pixel_mask <= oriented_mask;
  end

endmodule
