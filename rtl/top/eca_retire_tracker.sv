module eca_retire_tracker
  import eca_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        open_valid,
  input  logic [TAG_BITS-1:0]         open_tag,
  input  logic [OUTSTANDING_BITS-1:0] open_outstanding,
  input  logic [WAVE_BITS-1:0]        open_wave,
  input  logic                        landing_valid,
  input  logic [TAG_BITS-1:0]         landing_tag,

  output logic                        entry_release,
  output logic [1:0]                  rel_valid,
  output logic [TAG_BITS-1:0]         rel_tag [2],

  output logic [TAG_BITS:0]           open_entries,
  output logic [TAG_BITS-1:0]         next_tag,
  output logic [TAG_BITS-1:0]         head_tag,
  output logic [WAVE_BITS-1:0]        head_wave,
  output logic [OUTSTANDING_BITS-1:0] head_outstanding
);

  localparam int ENTRY_COUNT_BITS = TAG_BITS + 1;

  logic [OUTSTANDING_BITS-1:0] outstanding [TAGS];
  logic [WAVE_BITS-1:0]        wave [TAGS];
  logic                        tracker_empty;
  logic [OUTSTANDING_BITS-1:0] head_entry_outstanding;
  logic [ENTRY_COUNT_BITS-1:0] entries_kept;
  logic [ENTRY_COUNT_BITS-1:0] entries_released;
  logic [TAG_BITS-1:0]         head_opened;
  logic [TAG_BITS-1:0]         head_advanced;

  // entries
  for (genvar t = 0; t < TAGS; t++) begin : g_entry
    logic                        open_hit;
    logic                        landing_hit;
    logic                        count_clk;
    logic                        wave_clk;
    logic [OUTSTANDING_BITS-1:0] count;
    logic [WAVE_BITS-1:0]        id;

    assign open_hit = open_valid & (open_tag == TAG_BITS'(t));
    assign landing_hit = landing_valid & (landing_tag == TAG_BITS'(t));

    eca_clock_gate u_count_gate (
      .clk(clk),
      .enable(open_hit | landing_hit),
      .scan_en(scan_en),
      .gated_clk(count_clk)
    );

    eca_clock_gate u_wave_gate (
      .clk(clk),
      .enable(open_hit),
      .scan_en(scan_en),
      .gated_clk(wave_clk)
    );

    always_ff @(posedge count_clk) begin
      if (open_hit) begin
        count <= open_outstanding;
      end else begin
        count <= count - 1'b1;
      end
    end

    always_ff @(posedge wave_clk) begin
      id <= open_wave;
    end

    assign outstanding[t] = count;
    assign wave[t] = id;
  end

  // release of the oldest entry
  assign tracker_empty = (open_entries == '0);
  assign head_entry_outstanding = outstanding[head_tag];
  assign entry_release = !tracker_empty & (head_entry_outstanding == '0);

  // entry count and head
  assign entries_kept = open_entries + ENTRY_COUNT_BITS'(open_valid);
  assign entries_released = entries_kept - 1'b1;

  // an open into an empty tracker also moves the head, because the first entry after a core reset
  // may carry any tag
  assign head_opened = (open_valid & tracker_empty) ? open_tag : head_tag;
  assign head_advanced = head_tag + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_entries <= '0;
      next_tag <= '0;
      head_tag <= '0;
      rel_valid <= '0;
    end else begin
      open_entries <= entry_release ? entries_released : entries_kept;
      if (open_valid) begin
        next_tag <= open_tag + 1'b1;
      end
      head_tag <= entry_release ? head_advanced : head_opened;
      rel_valid <= {2{entry_release}};
    end
  end

  // west and east copies of the release
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      rel_tag[side] <= head_tag;
    end
  end

  // register view
  assign head_wave = tracker_empty ? '0 : wave[head_tag];
  assign head_outstanding = tracker_empty ? '0 : head_entry_outstanding;

endmodule
