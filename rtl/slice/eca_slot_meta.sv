module eca_slot_meta
  import eca_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   scan_en,

  input  logic                   write_enable,
  input  logic [SLOT_BITS-1:0]   write_slot,
  input  logic [TARGET_BITS-1:0] write_target,
  input  logic [QUAD_BITS-1:0]   write_quad,
  input  logic [MASK_BITS-1:0]   write_mask,

  input  logic [SLOT_BITS-1:0]   read_slot,
  output logic [TARGET_BITS-1:0] read_target,
  output logic [QUAD_BITS-1:0]   read_quad,
  output logic [MASK_BITS-1:0]   read_mask
);

  logic [TARGET_BITS-1:0] target [SLOTS];
  logic [QUAD_BITS-1:0] quad [SLOTS];
  logic [MASK_BITS-1:0] mask [SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;
    logic [TARGET_BITS-1:0] slot_target;
    logic [QUAD_BITS-1:0] slot_quad;
    logic [MASK_BITS-1:0] slot_mask;

    eca_clock_gate u_gate (
      .clk(core_clk),
      .enable(write_enable && write_slot == SLOT_BITS'(i)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_target <= write_target;
      slot_quad <= write_quad;
      slot_mask <= write_mask;
    end

    assign target[i] = slot_target;
    assign quad[i] = slot_quad;
    assign mask[i] = slot_mask;
  end

  assign read_target = target[read_slot];
  assign read_quad = quad[read_slot];
  assign read_mask = mask[read_slot];

endmodule
