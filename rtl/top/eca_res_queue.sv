module eca_res_queue
  import eca_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        res_valid,
  input  logic [63:0]                 res_data,
  output logic                        res_ready,

  input  logic                        answer,
  output logic                        head_valid,
  output logic [WAVE_BITS-1:0]        head_wave,
  output logic [SEQ_BITS-1:0]         head_seq,
  output logic [SLICES-1:0]           head_mask,
  output logic [COUNT_BITS-1:0]       head_compare,
  output logic [COUNT_BITS-1:0]       head_decrement,
  output logic [OUTSTANDING_BITS-1:0] head_outstanding,
  output logic                        head_count_error,
  output logic                        head_mask_error,
  output logic [1:0]                  pending
);

  logic                        push;
  logic                        pop;
  logic                        write_ptr;
  logic                        read_ptr;
  logic [1:0]                  fill;
  logic [1:0]                  fill_next;
  logic                        head_valid_next;
  logic [1:0]                  entry_clk;
  logic [63:0]                 entry_data [2];
  logic                        head_clk;

  logic [63:0]                 next_word;
  logic [1:0]                  entry_count_error;
  logic [1:0]                  entry_mask_error;
  logic [OUTSTANDING_BITS-1:0] entry_outstanding [2];

  // occupancy
  assign push = res_valid & res_ready;
  assign pop = (fill != 2'd0) & (!head_valid | answer);
  assign fill_next = fill + 2'(push) - 2'(pop);
  assign head_valid_next = (fill != 2'd0) | (head_valid & !answer);

  // res_ready looks at this cycle's answer and stays high while the head is answered every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      fill <= 2'd0;
      head_valid <= 1'b0;
      res_ready <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      fill <= fill_next;
      head_valid <= head_valid_next;
      res_ready <= !(fill_next[1] & head_valid_next);
    end
  end

  assign pending = fill + 2'(head_valid);

  // queue entries, with the head's operands worked out in each
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [63:0]                 data;
    logic [COUNT_BITS-1:0]       count;
    logic [SLICES-1:0]           mask;
    logic [3:0]                  targets;
    logic [OUTSTANDING_BITS-1:0] product;

    eca_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_ptr == 1'(e))),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data <= res_data;
    end

    assign count = data[7:0];
    assign mask = data[15:8];

    always_comb begin
      targets = '0;
      for (int i = 0; i < SLICES; i++) begin
        targets = targets + 4'(mask[i]);
      end
    end

    assign product = OUTSTANDING_BITS'(count) * OUTSTANDING_BITS'(targets);

    assign entry_data[e] = data;
    assign entry_count_error[e] = (count == '0) | (count > COUNT_BITS'(SLOTS));
    assign entry_mask_error[e] = (mask == '0);
    assign entry_outstanding[e] = (entry_count_error[e] | entry_mask_error[e]) ? '0 : product;
  end

  assign next_word = entry_data[read_ptr];

  // head register
  eca_clock_gate u_head_gate (
    .clk(clk),
    .enable(pop),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  // the compare operand is a register apart from the decrement, to let a reserve margin be added
  // to the compare alone, off the grant loop
  always_ff @(posedge head_clk) begin
    head_wave <= next_word[63:32];
    head_seq <= next_word[31:16];
    head_mask <= next_word[15:8];
    head_compare <= next_word[7:0];
    head_decrement <= next_word[7:0];
    head_outstanding <= entry_outstanding[read_ptr];
    head_count_error <= entry_count_error[read_ptr];
    head_mask_error <= entry_mask_error[read_ptr];
  end

endmodule
