module eca_slot_lists
  import eca_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic                 pixel_valid,
  input  logic                 pixel_keep,
  input  logic [TAG_BITS-1:0]  pixel_tag,
  output logic                 write_enable,
  output logic [SLOT_BITS-1:0] write_slot,
  output logic                 land_valid,
  output logic [TAG_BITS-1:0]  land_tag,
  output logic                 drop_valid,

  input  logic                 rel_valid,
  input  logic [TAG_BITS-1:0]  rel_tag,

  output logic                 readout_nonempty,
  output logic [SLOT_BITS-1:0] readout_head,
  input  logic                 readout_pop,

  input  logic                 taken_valid,
  input  logic [SLOT_BITS-1:0] taken_slot,
  input  logic                 credit_accept,
  input  logic [SLOT_BITS-1:0] credit_slot,
  output logic [SLOTS-1:0]     slot_sent
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_WRITTEN = 2'd1;
  localparam logic [1:0] STATE_READING = 2'd2;
  localparam logic [1:0] STATE_SENT = 2'd3;

  logic [SLOT_BITS-1:0] link [SLOTS];
  logic [SLOT_BITS-1:0] tag_head [TAGS];
  logic [SLOT_BITS-1:0] tag_tail [TAGS];
  logic [TAGS-1:0] tag_nonempty;

  // free slots
  // slots are handed out in index order after a reset and only then taken from the
  // returned list, so the link flops need no reset values.
  logic fresh_active;
  logic [SLOT_BITS-1:0] fresh_slot;
  logic free_nonempty;
  logic [SLOT_BITS-1:0] free_head;
  logic free_pop;
  logic free_link_write;
  logic [SLOT_BITS-1:0] free_link_slot;
  logic [SLOT_BITS-1:0] free_link_value;
  logic land;

  assign land = pixel_valid && pixel_keep && (fresh_active || free_nonempty);
  assign free_pop = land && !fresh_active;
  assign write_enable = land;
  assign write_slot = fresh_active ? fresh_slot : free_head;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fresh_active <= 1'b1;
      fresh_slot <= '0;
    end else if (land && fresh_active) begin
      fresh_active <= fresh_slot != SLOT_BITS'(SLOTS - 1);
      fresh_slot <= fresh_slot + 1'b1;
    end
  end

  eca_slot_queue u_free_list (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .pop(free_pop),
    .head_link(link[free_head]),
    .append(credit_accept),
    .append_first(credit_slot),
    .append_last(credit_slot),
    .nonempty(free_nonempty),
    .head(free_head),
    .link_write(free_link_write),
    .link_slot(free_link_slot),
    .link_value(free_link_value)
  );

  // landing report
  logic land_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      land_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      land_valid <= land;
      drop_valid <= pixel_valid && !land;
    end
  end

  eca_clock_gate u_gate_land (
    .clk(core_clk),
    .enable(land),
    .scan_en(scan_en),
    .gated_clk(land_clk)
  );

  always_ff @(posedge land_clk) begin
    land_tag <= pixel_tag;
  end

  // tag lists
  logic land_restart;
  logic land_link_write;
  logic [SLOT_BITS-1:0] land_tail;
  logic [SLOT_BITS-1:0] release_head;
  logic [SLOT_BITS-1:0] release_tail;
  logic release_append;

  // a landing in the cycle that releases its tag starts the tag's next list.
  assign land_restart = !tag_nonempty[pixel_tag] || (rel_valid && rel_tag == pixel_tag);
  assign land_link_write = land && !land_restart;
  assign land_tail = tag_tail[pixel_tag];

  assign release_head = tag_head[rel_tag];
  assign release_tail = tag_tail[rel_tag];
  assign release_append = rel_valid && tag_nonempty[rel_tag];

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic land_hit;
    logic release_hit;
    logic head_clk;
    logic tail_clk;
    logic [SLOT_BITS-1:0] head;
    logic [SLOT_BITS-1:0] tail;

    assign land_hit = land && pixel_tag == TAG_BITS'(t);
    assign release_hit = rel_valid && rel_tag == TAG_BITS'(t);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        tag_nonempty[t] <= 1'b0;
      end else if (land_hit) begin
        tag_nonempty[t] <= 1'b1;
      end else if (release_hit) begin
        tag_nonempty[t] <= 1'b0;
      end
    end

    eca_clock_gate u_gate_head (
      .clk(core_clk),
      .enable(land_hit && land_restart),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    eca_clock_gate u_gate_tail (
      .clk(core_clk),
      .enable(land_hit),
      .scan_en(scan_en),
      .gated_clk(tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= write_slot;
    end

    always_ff @(posedge tail_clk) begin
      tail <= write_slot;
    end

    assign tag_head[t] = head;
    assign tag_tail[t] = tail;
  end

  // read-out list
  logic readout_link_write;
  logic [SLOT_BITS-1:0] readout_link_slot;
  logic [SLOT_BITS-1:0] readout_link_value;

  eca_slot_queue u_readout_list (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .pop(readout_pop),
    .head_link(link[readout_head]),
    .append(release_append),
    .append_first(release_head),
    .append_last(release_tail),
    .nonempty(readout_nonempty),
    .head(readout_head),
    .link_write(readout_link_write),
    .link_slot(readout_link_slot),
    .link_value(readout_link_value)
  );

  // per-slot link and state
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic land_link_hit;
    logic readout_link_hit;
    logic free_link_hit;
    logic link_clk;
    logic [SLOT_BITS-1:0] next_slot;
    logic [1:0] state;

    assign land_link_hit = land_link_write && land_tail == SLOT_BITS'(i);
    assign readout_link_hit = readout_link_write && readout_link_slot == SLOT_BITS'(i);
    assign free_link_hit = free_link_write && free_link_slot == SLOT_BITS'(i);

    eca_clock_gate u_gate_link (
      .clk(core_clk),
      .enable(land_link_hit || readout_link_hit || free_link_hit),
      .scan_en(scan_en),
      .gated_clk(link_clk)
    );

    always_ff @(posedge link_clk) begin
      if (land_link_hit) begin
        next_slot <= write_slot;
      end else if (readout_link_hit) begin
        next_slot <= readout_link_value;
      end else begin
        next_slot <= free_link_value;
      end
    end

    assign link[i] = next_slot;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        state <= STATE_FREE;
      end else if (land && write_slot == SLOT_BITS'(i)) begin
        state <= STATE_WRITTEN;
      end else if (readout_pop && readout_head == SLOT_BITS'(i)) begin
        state <= STATE_READING;
      end else if (taken_valid && taken_slot == SLOT_BITS'(i)) begin
        state <= STATE_SENT;
      end else if (credit_accept && credit_slot == SLOT_BITS'(i)) begin
        state <= STATE_FREE;
      end
    end

    assign slot_sent[i] = state == STATE_SENT;
  end

endmodule
