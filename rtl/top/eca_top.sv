module eca_top
  import eca_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          reg_clk,
  input  logic                          core_rst_n,
  input  logic                          reg_rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  input  logic                          res_valid,
  input  logic [63:0]                   res_data,
  output logic                          res_ready,
  output logic                          res_grant,
  output logic [WAVE_BITS-1:0]          res_grant_wave,
  output logic                          res_grant_err,

  input  logic                          exp_valid,
  input  logic [DATA_BITS-1:0]          exp_data,
  input  logic [2:0]                    exp_slice,
  input  logic [TAG_BITS-1:0]           exp_tag,
  input  logic [TARGET_BITS-1:0]        exp_target,
  input  logic [FORMAT_BITS-1:0]        exp_format,
  input  logic [QUAD_BITS-1:0]          exp_quad,
  input  logic [MASK_BITS-1:0]          exp_mask,
  output logic                          exp_ready,

  output logic [SLICES-1:0]             bk_valid,
  output logic [SLICES*DATA_BITS-1:0]   bk_data,
  output logic [SLICES*SLOT_BITS-1:0]   bk_slot,
  output logic [SLICES*TARGET_BITS-1:0] bk_target,
  output logic [SLICES*QUAD_BITS-1:0]   bk_quad,
  output logic [SLICES*MASK_BITS-1:0]   bk_mask,
  input  logic [SLICES-1:0]             bk_ready,
  input  logic [SLICES-1:0]             cr_valid,
  input  logic [SLICES*SLOT_BITS-1:0]   cr_slot,

  input  logic                          csr_req,
  input  logic                          csr_write,
  input  logic [CSR_ADDR_BITS-1:0]      csr_addr,
  input  logic [CSR_DATA_BITS-1:0]      csr_wdata,
  output logic                          csr_ack,
  output logic [CSR_DATA_BITS-1:0]      csr_rdata
);

  localparam int HALF = SLICES / 2;

  logic                              core_rst_sync_n;
  logic                              reg_rst_sync_n;
  logic [SLICES-1:0]                 slice_rst_n;

  logic                              answer;
  logic                              head_valid;
  logic [WAVE_BITS-1:0]              head_wave;
  logic [SEQ_BITS-1:0]               head_seq;
  logic [SLICES-1:0]                 head_mask;
  logic [COUNT_BITS-1:0]             head_compare;
  logic [COUNT_BITS-1:0]             head_decrement;
  logic [OUTSTANDING_BITS-1:0]       head_outstanding;
  logic                              head_count_error;
  logic                              head_mask_error;
  logic [1:0]                        queue_pending;

  logic                              hold;
  logic                              entry_release;
  logic [SLICES-1:0]                 rsv_valid;
  logic [TAG_BITS-1:0]               rsv_tag [2];
  logic [COUNT_BITS-1:0]             rsv_count [2];
  logic                              open_valid;
  logic [TAG_BITS-1:0]               open_tag;
  logic [OUTSTANDING_BITS-1:0]       open_outstanding;
  logic                              refused_seq;
  logic                              refused_count;
  logic                              refused_mask;
  logic                              expected_valid;
  logic [SEQ_BITS-1:0]               expected_seq;
  logic [SLICES-1:0][COUNT_BITS-1:0] free_count;

  logic [1:0]                        rel_valid;
  logic [TAG_BITS-1:0]               rel_tag [2];
  logic [TAG_BITS:0]                 open_entries;
  logic [TAG_BITS-1:0]               next_tag;
  logic [TAG_BITS-1:0]               head_tag;
  logic [WAVE_BITS-1:0]              tracker_head_wave;
  logic [OUTSTANDING_BITS-1:0]       tracker_head_outstanding;
  logic                              landing_valid;
  logic [TAG_BITS-1:0]               landing_tag;

  logic [SLICES-1:0]                 beat_valid;
  logic [DATA_BITS-1:0]              beat_data [2];
  logic [TAG_BITS-1:0]               beat_tag [2];
  logic [TARGET_BITS-1:0]            beat_target [2];
  logic [FORMAT_BITS-1:0]            beat_format [2];
  logic [QUAD_BITS-1:0]              beat_quad [2];
  logic [MASK_BITS-1:0]              beat_mask [2];

  logic [SLICES-1:0]                 land_valid;
  logic [SLICES-1:0][TAG_BITS-1:0]   land_tag;
  logic [SLICES-1:0]                 drop_valid;
  logic [SLICES-1:0]                 free_inc;

  logic                              cross_req;
  logic                              cross_write;
  logic [CSR_ADDR_BITS-1:0]          cross_addr;
  logic [CSR_DATA_BITS-1:0]          cross_wdata;
  logic                              cross_ack;
  logic [CSR_DATA_BITS-1:0]          cross_rdata;

  // resets
  eca_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  eca_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(reg_rst_sync_n)
  );

  // slice resets are one stage behind the top's and clear asynchronously with it, which puts the
  // slices into reset at the same edge as the top
  for (genvar i = 0; i < SLICES; i++) begin : g_slice_reset
    eca_reset_sync #(
      .STAGES(1)
    ) u_reset (
      .clk(core_clk),
      .rst_in_n(core_rst_sync_n),
      .test_mode(test_mode),
      .rst_out_n(slice_rst_n[i])
    );
  end

  // reservations
  eca_res_queue u_res_queue (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .answer(answer),
    .head_valid(head_valid),
    .head_wave(head_wave),
    .head_seq(head_seq),
    .head_mask(head_mask),
    .head_compare(head_compare),
    .head_decrement(head_decrement),
    .head_outstanding(head_outstanding),
    .head_count_error(head_count_error),
    .head_mask_error(head_mask_error),
    .pending(queue_pending)
  );

  eca_grant_loop u_grant_loop (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_wave(head_wave),
    .head_seq(head_seq),
    .head_mask(head_mask),
    .head_compare(head_compare),
    .head_decrement(head_decrement),
    .head_outstanding(head_outstanding),
    .head_count_error(head_count_error),
    .head_mask_error(head_mask_error),
    .answer(answer),
    .hold(hold),
    .free_inc(free_inc),
    .entry_release(entry_release),
    .res_grant(res_grant),
    .res_grant_err(res_grant_err),
    .res_grant_wave(res_grant_wave),
    .rsv_valid(rsv_valid),
    .rsv_tag(rsv_tag),
    .rsv_count(rsv_count),
    .open_valid(open_valid),
    .open_tag(open_tag),
    .open_outstanding(open_outstanding),
    .refused_seq(refused_seq),
    .refused_count(refused_count),
    .refused_mask(refused_mask),
    .expected_valid(expected_valid),
    .expected_seq(expected_seq),
    .free_count(free_count)
  );

  // retire tracker
  eca_landing_merge u_landing_merge (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .land_valid(land_valid),
    .land_tag(land_tag),
    .landing_valid(landing_valid),
    .landing_tag(landing_tag)
  );

  eca_retire_tracker u_tracker (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .open_valid(open_valid),
    .open_tag(open_tag),
    .open_outstanding(open_outstanding),
    .open_wave(res_grant_wave),
    .landing_valid(landing_valid),
    .landing_tag(landing_tag),
    .entry_release(entry_release),
    .rel_valid(rel_valid),
    .rel_tag(rel_tag),
    .open_entries(open_entries),
    .next_tag(next_tag),
    .head_tag(head_tag),
    .head_wave(tracker_head_wave),
    .head_outstanding(tracker_head_outstanding)
  );

  // export bus
  eca_export_fanout u_export (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .exp_valid(exp_valid),
    .exp_data(exp_data),
    .exp_slice(exp_slice),
    .exp_tag(exp_tag),
    .exp_target(exp_target),
    .exp_format(exp_format),
    .exp_quad(exp_quad),
    .exp_mask(exp_mask),
    .exp_ready(exp_ready),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_tag(beat_tag),
    .beat_target(beat_target),
    .beat_format(beat_format),
    .beat_quad(beat_quad),
    .beat_mask(beat_mask)
  );

  // register port
  eca_csr_front u_csr_front (
    .clk(reg_clk),
    .rst_n(reg_rst_sync_n),
    .scan_en(scan_en),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata)
  );

  eca_csr_regs u_csr_regs (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .hold(hold),
    .queue_pending(queue_pending),
    .expected_valid(expected_valid),
    .expected_seq(expected_seq),
    .open_entries(open_entries),
    .next_tag(next_tag),
    .head_tag(head_tag),
    .head_wave(tracker_head_wave),
    .head_outstanding(tracker_head_outstanding),
    .free_count(free_count),
    .refused_seq(refused_seq),
    .refused_count(refused_count),
    .refused_mask(refused_mask),
    .refused_wave(res_grant_wave),
    .drop_valid(drop_valid)
  );

  // slices
  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    localparam int SIDE = i / HALF;

    eca_slice u_slice (
      .core_clk(core_clk),
      .core_rst_n(slice_rst_n[i]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[SLICE_CHAINS*i +: SLICE_CHAINS]),
      .scan_out(scan_out[SLICE_CHAINS*i +: SLICE_CHAINS]),
      .exp_valid(beat_valid[i]),
      .exp_data(beat_data[SIDE]),
      .exp_tag(beat_tag[SIDE]),
      .exp_target(beat_target[SIDE]),
      .exp_format(beat_format[SIDE]),
      .exp_quad(beat_quad[SIDE]),
      .exp_mask(beat_mask[SIDE]),
      .rsv_valid(rsv_valid[i]),
      .rsv_tag(rsv_tag[SIDE]),
      .rsv_count(rsv_count[SIDE]),
      .rel_valid(rel_valid[SIDE]),
      .rel_tag(rel_tag[SIDE]),
      .land_valid(land_valid[i]),
      .land_tag(land_tag[i]),
      .drop_valid(drop_valid[i]),
      .free_inc(free_inc[i]),
      .bk_valid(bk_valid[i]),
      .bk_data(bk_data[DATA_BITS*i +: DATA_BITS]),
      .bk_slot(bk_slot[SLOT_BITS*i +: SLOT_BITS]),
      .bk_target(bk_target[TARGET_BITS*i +: TARGET_BITS]),
      .bk_quad(bk_quad[QUAD_BITS*i +: QUAD_BITS]),
      .bk_mask(bk_mask[MASK_BITS*i +: MASK_BITS]),
      .bk_ready(bk_ready[i]),
      .cr_valid(cr_valid[i]),
      .cr_slot(cr_slot[SLOT_BITS*i +: SLOT_BITS])
    );
  end

  // the top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

endmodule
