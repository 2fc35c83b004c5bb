module eca_slot_queue
  import eca_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic                 pop,
  input  logic [SLOT_BITS-1:0] head_link,
  input  logic                 append,
  input  logic [SLOT_BITS-1:0] append_first,
  input  logic [SLOT_BITS-1:0] append_last,

  output logic                 nonempty,
  output logic [SLOT_BITS-1:0] head,

  output logic                 link_write,
  output logic [SLOT_BITS-1:0] link_slot,
  output logic [SLOT_BITS-1:0] link_value
);

  logic [SLOT_BITS-1:0] tail;
  logic single;
  logic last_leaves;
  logic ends_clk;

  assign single = head == tail;
  assign last_leaves = pop && single;

  // link the old tail to the appended chain
  assign link_write = append && nonempty && !last_leaves;
  assign link_slot = tail;
  assign link_value = append_first;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      nonempty <= 1'b0;
    end else begin
      nonempty <= append || (nonempty && !last_leaves);
    end
  end

  eca_clock_gate u_gate_ends (
    .clk(core_clk),
    .enable(pop || append),
    .scan_en(scan_en),
    .gated_clk(ends_clk)
  );

  always_ff @(posedge ends_clk) begin
    if (pop && !single) begin
      head <= head_link;
    end else if (append && (last_leaves || !nonempty)) begin
      head <= append_first;
    end

    if (append) begin
      tail <= append_last;
    end
  end

endmodule
