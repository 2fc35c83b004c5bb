module eca_readout
  import eca_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  logic                   list_nonempty,
  input  logic [SLOT_BITS-1:0]   list_head,
  output logic                   pop,

  output logic                   read_enable,
  output logic [SLOT_BITS-1:0]   read_address,
  input  logic [DATA_BITS-1:0]   read_data,

  output logic [SLOT_BITS-1:0]   meta_slot,
  input  logic [TARGET_BITS-1:0] meta_target,
  input  logic [QUAD_BITS-1:0]   meta_quad,
  input  logic [MASK_BITS-1:0]   meta_mask,

  output logic                   bk_valid,
  output logic [DATA_BITS-1:0]   bk_data,
  output logic [SLOT_BITS-1:0]   bk_slot,
  output logic [TARGET_BITS-1:0] bk_target,
  output logic [QUAD_BITS-1:0]   bk_quad,
  output logic [MASK_BITS-1:0]   bk_mask,
  input  logic                   bk_ready,

  output logic                   taken_valid,
  output logic [SLOT_BITS-1:0]   taken_slot
);

  localparam int BEAT_BITS = DATA_BITS + SLOT_BITS + TARGET_BITS + QUAD_BITS + MASK_BITS;

  // read stage
  // while the skid register is full the read stage holds its slot and reads the same
  // word again, so the pop and the SRAM address never wait on bk_ready.
  logic read_valid;
  logic [SLOT_BITS-1:0] read_slot;
  logic skid_valid;
  logic hold;
  logic read_clk;

  assign hold = read_valid && skid_valid;
  assign pop = list_nonempty && !hold;
  assign read_enable = pop || hold;
  assign read_address = hold ? read_slot : list_head;
  assign meta_slot = read_slot;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  eca_clock_gate u_gate_read (
    .clk(core_clk),
    .enable(pop),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_slot <= list_head;
  end

  // output and skid registers
  // bk_ready reaches only the load enables of these registers and the flops below.
  logic [BEAT_BITS-1:0] read_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic [BEAT_BITS-1:0] out_beat;
  logic out_load;
  logic out_clk;
  logic skid_clk;

  assign read_beat = {read_data, read_slot, meta_target, meta_quad, meta_mask};
  assign out_load = !bk_valid || bk_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bk_valid <= 1'b0;
      skid_valid <= 1'b0;
      taken_valid <= 1'b0;
    end else begin
      bk_valid <= out_load ? (skid_valid || read_valid) : 1'b1;
      skid_valid <= !out_load && (skid_valid || read_valid);
      taken_valid <= bk_valid && bk_ready;
    end
  end

  eca_clock_gate u_gate_out (
    .clk(core_clk),
    .enable(out_load && (skid_valid || read_valid)),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= skid_valid ? skid_beat : read_beat;
  end

  eca_clock_gate u_gate_skid (
    .clk(core_clk),
    .enable(!out_load && read_valid && !skid_valid),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= read_beat;
  end

  assign {bk_data, bk_slot, bk_target, bk_quad, bk_mask} = out_beat;

  // the handshake is passed on one edge late, so a credit at that edge finds the slot still reading
  always_ff @(posedge core_clk) begin
    taken_slot <= bk_slot;
  end

endmodule
