module eca_slice
  import eca_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  input  logic                    exp_valid,
  input  logic [DATA_BITS-1:0]    exp_data,
  input  logic [TAG_BITS-1:0]     exp_tag,
  input  logic [TARGET_BITS-1:0]  exp_target,
  input  logic [FORMAT_BITS-1:0]  exp_format,
  input  logic [QUAD_BITS-1:0]    exp_quad,
  input  logic [MASK_BITS-1:0]    exp_mask,

  input  logic                    rsv_valid,
  input  logic [TAG_BITS-1:0]     rsv_tag,
  input  logic [COUNT_BITS-1:0]   rsv_count,

  input  logic                    rel_valid,
  input  logic [TAG_BITS-1:0]     rel_tag,

  output logic                    land_valid,
  output logic [TAG_BITS-1:0]     land_tag,
  output logic                    drop_valid,
  output logic                    free_inc,

  output logic                    bk_valid,
  output logic [DATA_BITS-1:0]    bk_data,
  output logic [SLOT_BITS-1:0]    bk_slot,
  output logic [TARGET_BITS-1:0]  bk_target,
  output logic [QUAD_BITS-1:0]    bk_quad,
  output logic [MASK_BITS-1:0]    bk_mask,
  input  logic                    bk_ready,

  input  logic                    cr_valid,
  input  logic [SLOT_BITS-1:0]    cr_slot
);

  // scan chains are stitched after synthesis
  logic unused_test;

  assign scan_out = '0;
  assign unused_test = ^{test_mode, scan_in};

  // export input register
  logic exp_valid_q;
  logic [DATA_BITS-1:0] exp_data_q;
  logic [TAG_BITS-1:0] exp_tag_q;
  logic [TARGET_BITS-1:0] exp_target_q;
  logic [FORMAT_BITS-1:0] exp_format_q;
  logic [QUAD_BITS-1:0] exp_quad_q;
  logic [MASK_BITS-1:0] exp_mask_q;
  logic exp_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      exp_valid_q <= 1'b0;
    end else begin
      exp_valid_q <= exp_valid;
    end
  end

  eca_clock_gate u_gate_exp (
    .clk(core_clk),
    .enable(exp_valid),
    .scan_en(scan_en),
    .gated_clk(exp_clk)
  );

  always_ff @(posedge exp_clk) begin
    exp_data_q <= exp_data;
    exp_tag_q <= exp_tag;
    exp_target_q <= exp_target;
    exp_format_q <= exp_format;
    exp_quad_q <= exp_quad;
    exp_mask_q <= exp_mask;
  end

  // grant and release input registers
  logic rsv_valid_q;
  logic [TAG_BITS-1:0] rsv_tag_q;
  logic [COUNT_BITS-1:0] rsv_count_q;
  logic rel_valid_q;
  logic [TAG_BITS-1:0] rel_tag_q;
  logic rsv_clk;
  logic rel_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsv_valid_q <= 1'b0;
      rel_valid_q <= 1'b0;
    end else begin
      rsv_valid_q <= rsv_valid;
      rel_valid_q <= rel_valid;
    end
  end

  eca_clock_gate u_gate_rsv (
    .clk(core_clk),
    .enable(rsv_valid),
    .scan_en(scan_en),
    .gated_clk(rsv_clk)
  );

  always_ff @(posedge rsv_clk) begin
    rsv_tag_q <= rsv_tag;
    rsv_count_q <= rsv_count;
  end

  eca_clock_gate u_gate_rel (
    .clk(core_clk),
    .enable(rel_valid),
    .scan_en(scan_en),
    .gated_clk(rel_clk)
  );

  always_ff @(posedge rel_clk) begin
    rel_tag_q <= rel_tag;
  end

  // credit input register
  logic cr_valid_q;
  logic [SLOT_BITS-1:0] cr_slot_q;
  logic cr_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cr_valid_q <= 1'b0;
    end else begin
      cr_valid_q <= cr_valid;
    end
  end

  eca_clock_gate u_gate_cr (
    .clk(core_clk),
    .enable(cr_valid),
    .scan_en(scan_en),
    .gated_clk(cr_clk)
  );

  always_ff @(posedge cr_clk) begin
    cr_slot_q <= cr_slot;
  end

  // unlanded slots per tag
  logic beat_keep;

  eca_tag_count u_tag_count (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .rsv_valid(rsv_valid_q),
    .rsv_tag(rsv_tag_q),
    .rsv_count(rsv_count_q),
    .beat_valid(exp_valid_q),
    .beat_tag(exp_tag_q),
    .beat_keep(beat_keep)
  );

  // pack network
  logic pixel_valid;
  logic pixel_keep;
  logic [DATA_BITS-1:0] pixel_data;
  logic [TAG_BITS-1:0] pixel_tag;
  logic [TARGET_BITS-1:0] pixel_target;
  logic [QUAD_BITS-1:0] pixel_quad;
  logic [MASK_BITS-1:0] pixel_mask;

  eca_pack u_pack (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(exp_valid_q),
    .beat_keep(beat_keep),
    .beat_data(exp_data_q),
    .beat_tag(exp_tag_q),
    .beat_target(exp_target_q),
    .beat_format(exp_format_q),
    .beat_quad(exp_quad_q),
    .beat_mask(exp_mask_q),
    .pixel_valid(pixel_valid),
    .pixel_keep(pixel_keep),
    .pixel_data(pixel_data),
    .pixel_tag(pixel_tag),
    .pixel_target(pixel_target),
    .pixel_quad(pixel_quad),
    .pixel_mask(pixel_mask)
  );

  // slot lists
  logic write_enable;
  logic [SLOT_BITS-1:0] write_slot;
  logic readout_nonempty;
  logic [SLOT_BITS-1:0] readout_head;
  logic readout_pop;
  logic taken_valid;
  logic [SLOT_BITS-1:0] taken_slot;
  logic credit_accept;
  logic [SLOTS-1:0] slot_sent;

  eca_slot_lists u_lists (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .pixel_valid(pixel_valid),
    .pixel_keep(pixel_keep),
    .pixel_tag(pixel_tag),
    .write_enable(write_enable),
    .write_slot(write_slot),
    .land_valid(land_valid),
    .land_tag(land_tag),
    .drop_valid(drop_valid),
    .rel_valid(rel_valid_q),
    .rel_tag(rel_tag_q),
    .readout_nonempty(readout_nonempty),
    .readout_head(readout_head),
    .readout_pop(readout_pop),
    .taken_valid(taken_valid),
    .taken_slot(taken_slot),
    .credit_accept(credit_accept),
    .credit_slot(cr_slot_q),
    .slot_sent(slot_sent)
  );

  // slot metadata
  logic [SLOT_BITS-1:0] meta_slot;
  logic [TARGET_BITS-1:0] meta_target;
  logic [QUAD_BITS-1:0] meta_quad;
  logic [MASK_BITS-1:0] meta_mask;

  eca_slot_meta u_meta (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_slot(write_slot),
    .write_target(pixel_target),
    .write_quad(pixel_quad),
    .write_mask(pixel_mask),
    .read_slot(meta_slot),
    .read_target(meta_target),
    .read_quad(meta_quad),
    .read_mask(meta_mask)
  );

  // slot memories, pixel k in macro k
  logic read_enable;
  logic [SLOT_BITS-1:0] read_address;
  logic [DATA_BITS-1:0] read_data;

  for (genvar k = 0; k < 4; k++) begin : g_ram
    eca_slot_ram u_ram (
      .core_clk(core_clk),
      .write_enable(write_enable),
      .write_address(write_slot),
      .write_data(pixel_data[k*PIXEL_BITS +: PIXEL_BITS]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[k*PIXEL_BITS +: PIXEL_BITS])
    );
  end

  // read-out
  eca_readout u_readout (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .list_nonempty(readout_nonempty),
    .list_head(readout_head),
    .pop(readout_pop),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .meta_slot(meta_slot),
    .meta_target(meta_target),
    .meta_quad(meta_quad),
    .meta_mask(meta_mask),
    .bk_valid(bk_valid),
    .bk_data(bk_data),
    .bk_slot(bk_slot),
    .bk_target(bk_target),
    .bk_quad(bk_quad),
    .bk_mask(bk_mask),
    .bk_ready(bk_ready),
    .taken_valid(taken_valid),
    .taken_slot(taken_slot)
  );

  // credit return
  eca_credit u_credit (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .credit_valid(cr_valid_q),
    .credit_slot(cr_slot_q),
    .slot_sent(slot_sent),
    .credit_accept(credit_accept),
    .free_inc(free_inc)
  );

endmodule
