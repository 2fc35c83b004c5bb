module eca_grant_loop
  import eca_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              head_valid,
  input  logic [WAVE_BITS-1:0]              head_wave,
  input  logic [SEQ_BITS-1:0]               head_seq,
  input  logic [SLICES-1:0]                 head_mask,
  input  logic [COUNT_BITS-1:0]             head_compare,
  input  logic [COUNT_BITS-1:0]             head_decrement,
  input  logic [OUTSTANDING_BITS-1:0]       head_outstanding,
  input  logic                              head_count_error,
  input  logic                              head_mask_error,
  output logic                              answer,

  input  logic                              hold,
  input  logic [SLICES-1:0]                 free_inc,
  input  logic                              entry_release,

  output logic                              res_grant,
  output logic                              res_grant_err,
  output logic [WAVE_BITS-1:0]              res_grant_wave,

  output logic [SLICES-1:0]                 rsv_valid,
  output logic [TAG_BITS-1:0]               rsv_tag [2],
  output logic [COUNT_BITS-1:0]             rsv_count [2],

  output logic                              open_valid,
  output logic [TAG_BITS-1:0]               open_tag,
  output logic [OUTSTANDING_BITS-1:0]       open_outstanding,

  output logic                              refused_seq,
  output logic                              refused_count,
  output logic                              refused_mask,
  output logic                              expected_valid,
  output logic [SEQ_BITS-1:0]               expected_seq,
  output logic [SLICES-1:0][COUNT_BITS-1:0] free_count
);

  localparam int ENTRY_COUNT_BITS = TAG_BITS + 1;

  logic                              mismatch;
  logic                              head_error;
  logic                              entry_free;
  logic [SLICES-1:0]                 slice_fits;
  logic                              open;
  logic                              grant;
  logic [SLICES-1:0]                 take;
  logic [SLICES-1:0][COUNT_BITS-1:0] after_credit;
  logic [SLICES-1:0][COUNT_BITS-1:0] after_grant;
  logic [ENTRY_COUNT_BITS-1:0]       open_entries;
  logic [ENTRY_COUNT_BITS-1:0]       entries_kept;
  logic [ENTRY_COUNT_BITS-1:0]       entries_released;
  logic                              wave_clk;

  // answer of the head
  assign mismatch = expected_valid & (head_seq != expected_seq);
  assign head_error = head_count_error | head_mask_error;

  // entries open in sequence order, and the head's entry is busy only when all 64 are
  assign entry_free = !open_entries[TAG_BITS];

  for (genvar i = 0; i < SLICES; i++) begin : g_fits
    assign slice_fits[i] = !head_mask[i] | (free_count[i] >= head_compare);
  end

  assign answer = head_valid & !hold & (mismatch | (entry_free & (head_error | (&slice_fits))));
  assign open = answer & !mismatch;
  assign grant = open & !head_error;
  assign take = {SLICES{grant}} & head_mask;

  // free-slot counters
  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      after_credit[i] = free_count[i] + COUNT_BITS'(free_inc[i]);
      after_grant[i] = after_credit[i] - head_decrement;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLICES; i++) begin
      if (!rst_n) begin
        free_count[i] <= COUNT_BITS'(SLOTS);
      end else if (take[i]) begin
        free_count[i] <= after_grant[i];
      end else begin
        free_count[i] <= after_credit[i];
      end
    end
  end

  // this count of open entries runs one cycle ahead of the tracker's, which fills the entry at the
  // next edge, and the late release only selects between the two sums
  assign entries_kept = open_entries + ENTRY_COUNT_BITS'(open);
  assign entries_released = entries_kept - 1'b1;

  // sequence, entry count and answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_valid <= 1'b0;
      expected_seq <= '0;
      open_entries <= '0;
      res_grant <= 1'b0;
      res_grant_err <= 1'b0;
      rsv_valid <= '0;
      open_valid <= 1'b0;
      refused_seq <= 1'b0;
      refused_count <= 1'b0;
      refused_mask <= 1'b0;
    end else begin
      if (open) begin
        expected_valid <= 1'b1;
        expected_seq <= head_seq + 1'b1;
      end
      open_entries <= entry_release ? entries_released : entries_kept;
      res_grant <= answer;
      res_grant_err <= answer & (mismatch | head_error);
      rsv_valid <= take;
      open_valid <= open;
      refused_seq <= answer & mismatch;
      refused_count <= open & head_count_error;
      refused_mask <= open & head_mask_error;
    end
  end

  // west and east copies are separate registers, each placed toward its half of the slice row
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      rsv_tag[side] <= head_seq[TAG_BITS-1:0];
      rsv_count[side] <= head_decrement;
    end
    open_tag <= head_seq[TAG_BITS-1:0];
    open_outstanding <= head_outstanding;
  end

  // answered wave
  eca_clock_gate u_wave_gate (
    .clk(clk),
    .enable(answer | !rst_n),
    .scan_en(scan_en),
    .gated_clk(wave_clk)
  );

  always_ff @(posedge wave_clk) begin
    if (!rst_n) begin
      res_grant_wave <= '0;
    end else begin
      res_grant_wave <= head_wave;
    end
  end

endmodule
