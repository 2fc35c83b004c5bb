`timescale 1ns/1ps

module reset_timing_tb;

  localparam realtime CORE_PERIOD = 1.25;
  localparam realtime REG_PERIOD = 5.0;
  localparam realtime CORE_START = 0.2;
  localparam realtime REG_START = 1.3;
  // inputs change this long after the clock pin's edge, past the tree's mean
  // arrival at the registers, so every input budget counts from there
  localparam realtime CORE_DRIVE = 0.6;
  localparam realtime REG_DRIVE = 1.0;
  localparam int SLICES = 8;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic res_valid = 1'b0;
  logic [63:0] res_data = '0;
  wire res_ready;
  wire res_grant;
  wire [31:0] res_grant_wave;
  wire res_grant_err;

  logic exp_valid = 1'b0;
  logic [255:0] exp_data = '0;
  logic [2:0] exp_slice = '0;
  logic [5:0] exp_tag = '0;
  logic [2:0] exp_target = '0;
  logic [2:0] exp_format = '0;
  logic [11:0] exp_quad = '0;
  logic [3:0] exp_mask = '0;
  wire exp_ready;

  wire [SLICES-1:0] bk_valid;
  wire [SLICES*256-1:0] bk_data;
  wire [SLICES*7-1:0] bk_slot;
  wire [SLICES*3-1:0] bk_target;
  wire [SLICES*12-1:0] bk_quad;
  wire [SLICES*4-1:0] bk_mask;
  logic [SLICES-1:0] bk_ready = '0;
  logic [SLICES-1:0] cr_valid = '0;
  logic [SLICES*7-1:0] cr_slot = '0;

  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;

  wire [34:0] scan_out;

  eca_top dut (
    .core_clk, .reg_clk, .core_rst_n, .reg_rst_n,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(35'd0), .scan_out,
    .res_valid, .res_data, .res_ready, .res_grant, .res_grant_wave, .res_grant_err,
    .exp_valid, .exp_data, .exp_slice, .exp_tag, .exp_target, .exp_format, .exp_quad, .exp_mask,
    .exp_ready,
    .bk_valid, .bk_data, .bk_slot, .bk_target, .bk_quad, .bk_mask, .bk_ready,
    .cr_valid, .cr_slot,
    .csr_req, .csr_write, .csr_addr, .csr_wdata, .csr_ack, .csr_rdata
  );

  // settings
  string sdf_file;
  int phases = 24;
  realtime core_after = 1.2;
  realtime reg_after = 4.0;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("ERROR no +sdf= given");
      $finish;
    end
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("core_after=%f", core_after));
    void'($value$plusargs("reg_after=%f", reg_after));
    // the log's name is a literal, which the simulator needs to write it
    $sdf_annotate(sdf_file, dut, , "annotate.log", "MAXIMUM");
    $display("CLOCKS core %0d %0d reg %0d %0d", ps(CORE_PERIOD), ps(CORE_START), ps(REG_PERIOD), ps(REG_START));
  end

  // clocks
  initial begin
    #(CORE_START);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(REG_START);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  function automatic longint ps(realtime t);
    return longint'(t * 1000.0);
  endfunction

  // phase state shared by both domains
  int phase = -1;
  bit core_watch = 0;
  bit reg_watch = 0;
  bit rise_watch = 0;
  logic [SLICES-1:0] watched_valid;
  bit [4:0] low_seen;
  bit [1:0] high_seen;

  // watched outputs: each change and its offset from its own clock pin's edge
  realtime core_edge_at = 0;
  realtime reg_edge_at = 0;
  always @(posedge core_clk) core_edge_at = $realtime;
  always @(posedge reg_clk) reg_edge_at = $realtime;

  task automatic note_change(string name, logic value, realtime edge_at);
    if (phase >= 0) begin
      $display("CHANGE %0d %s %b %0d %0d", phase, name, value, ps($realtime), ps($realtime - edge_at));
    end
  endtask

  always @(res_ready) note_change("res_ready", res_ready, core_edge_at);
  always @(exp_ready) note_change("exp_ready", exp_ready, core_edge_at);
  always @(res_grant) note_change("res_grant", res_grant, core_edge_at);
  always @(csr_ack) note_change("csr_ack", csr_ack, reg_edge_at);
  for (genvar i = 0; i < SLICES; i++) begin : g_watch
    always @(bk_valid[i]) note_change($sformatf("bk_valid[%0d]", i), bk_valid[i], core_edge_at);
  end

  // samples just after the output window and just before the next edge
  logic [11:0] after_core;
  logic after_reg;
  always @(posedge core_clk) begin
    logic [11:0] now;
    now = {bk_valid, res_grant, exp_ready, res_ready};
    if (phase >= 0 && $realtime > 2 * CORE_PERIOD && now !== after_core) begin
      $display("BETWEEN %0d core %b %b %0d", phase, after_core, now, ps($realtime));
    end
    #(core_after);
    after_core = {bk_valid, res_grant, exp_ready, res_ready};
  end
  always @(posedge reg_clk) begin
    if (phase >= 0 && $realtime > 2 * REG_PERIOD && csr_ack !== after_reg) begin
      $display("BETWEEN %0d reg %b %b %0d", phase, after_reg, csr_ack, ps($realtime));
    end
    #(reg_after);
    after_reg = csr_ack;
  end

  // core traffic
  bit traffic = 0;
  bit backends_take = 1;
  logic [15:0] sequence_number = '0;
  int unsigned wave = 32'h100;
  logic [63:0] offered [$];
  logic [8:0] beats [$];
  logic [6:0] credits [SLICES][$];
  int grant_streak = 0;

  function automatic logic [63:0] reservation(logic [15:0] number, int unsigned wave_id);
    int slice;
    slice = number % SLICES;
    return {wave_id[31:0], number, 8'(1 << slice), 8'd1};
  endfunction

  task automatic drop_traffic();
    offered.delete();
    beats.delete();
    for (int i = 0; i < SLICES; i++) credits[i].delete();
    sequence_number = '0;
    grant_streak = 0;
  endtask

  always @(posedge core_clk) begin
    logic sampled_ready, sampled_grant, sampled_err, sampled_exp_ready;
    logic [SLICES-1:0] sampled_valid;
    logic [SLICES*7-1:0] sampled_slot;
    logic [63:0] answered;

    sampled_ready = res_ready;
    sampled_grant = res_grant;
    sampled_err = res_grant_err;
    sampled_exp_ready = exp_ready;
    sampled_valid = bk_valid;
    sampled_slot = bk_slot;

    if (traffic) begin
      if (res_valid && sampled_ready === 1'b1) begin
        offered.push_back(res_data);
        sequence_number++;
        wave++;
      end
      if (sampled_grant === 1'b1) begin
        grant_streak++;
        if (offered.size() == 0) begin
          $display("ERROR %0d answer without a reservation at %0d", phase, ps($realtime));
        end else begin
          answered = offered.pop_front();
          if (!sampled_err) beats.push_back({answered[15:8] == 0 ? 3'd0 : 3'($clog2(answered[15:8])), answered[21:16]});
        end
      end else begin
        grant_streak = 0;
      end
      if (exp_valid && sampled_exp_ready === 1'b1) void'(beats.pop_front());
      for (int i = 0; i < SLICES; i++) begin
        if (sampled_valid[i] === 1'b1 && bk_ready[i]) credits[i].push_back(sampled_slot[7*i +: 7]);
      end
    end

    #(CORE_DRIVE);
    if (traffic) begin
      res_valid <= 1'b1;
      res_data <= reservation(sequence_number, wave);
      if (beats.size() > 0) begin
        exp_valid <= 1'b1;
        exp_slice <= beats[0][8:6];
        exp_tag <= beats[0][5:0];
        exp_data <= {8{$urandom()}};
        exp_quad <= 12'($urandom());
        exp_mask <= 4'hf;
      end else begin
        exp_valid <= 1'b0;
      end
      for (int i = 0; i < SLICES; i++) begin
        if (credits[i].size() > 0) begin
          cr_valid[i] <= 1'b1;
          cr_slot[7*i +: 7] <= credits[i].pop_front();
        end else begin
          cr_valid[i] <= 1'b0;
        end
      end
      bk_ready <= backends_take ? '1 : '0;
    end else begin
      res_valid <= 1'b0;
      exp_valid <= 1'b0;
      cr_valid <= '0;
      bk_ready <= '0;
    end
  end

  // register read, held open until the reset cuts it
  bit read_open = 0;
  bit read_wanted = 0;

  always @(posedge reg_clk) begin
    logic sampled_ack;
    sampled_ack = csr_ack;
    #(REG_DRIVE);
    if (read_wanted && !csr_req && sampled_ack === 1'b0 && reg_rst_n) begin
      csr_req <= 1'b1;
      csr_write <= 1'b0;
      csr_addr <= 8'h00;
    end
    if (csr_req && sampled_ack === 1'b1) read_open = 1;
    if (!read_wanted && sampled_ack === 1'b0) begin
      csr_req <= 1'b0;
      read_open = 0;
    end
  end

  // first samples after the falls
  always @(posedge core_clk) begin
    if (core_watch) begin
      if (!low_seen[0] && res_ready === 1'b0) begin low_seen[0] = 1; $display("LOW %0d res_ready %0d", phase, ps($realtime)); end
      if (!low_seen[1] && exp_ready === 1'b0) begin low_seen[1] = 1; $display("LOW %0d exp_ready %0d", phase, ps($realtime)); end
      if (!low_seen[2] && res_grant === 1'b0) begin low_seen[2] = 1; $display("LOW %0d res_grant %0d", phase, ps($realtime)); end
      for (int i = 0; i < SLICES; i++) begin
        if (watched_valid[i] && bk_valid[i] === 1'b0) begin
          watched_valid[i] = 1'b0;
          $display("LOW %0d bk_valid[%0d] %0d", phase, i, ps($realtime));
        end
      end
      if (watched_valid == 0) low_seen[3] = 1;
    end
    if (rise_watch) begin
      if (!high_seen[0] && res_ready === 1'b1) begin high_seen[0] = 1; $display("HIGH %0d res_ready %0d", phase, ps($realtime)); end
      if (!high_seen[1] && exp_ready === 1'b1) begin high_seen[1] = 1; $display("HIGH %0d exp_ready %0d", phase, ps($realtime)); end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_watch && !low_seen[4] && csr_ack === 1'b0) begin
      low_seen[4] = 1;
      $display("LOW %0d csr_ack %0d", phase, ps($realtime));
    end
  end

  task automatic core_edges(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_edges(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // one phase
  task automatic run_phase(int index);
    realtime core_offset, reg_offset;
    int waited;
    core_offset = CORE_PERIOD * (index + 0.5) / phases;
    reg_offset = REG_PERIOD * (index + 0.5) / phases;

    traffic = 1;
    backends_take = 1;
    core_edges(24);
    backends_take = 0;
    read_wanted = 1;

    waited = 0;
    while (!(grant_streak >= 8 && res_ready === 1'b1 && exp_ready === 1'b1 && bk_valid !== '0
             && read_open && csr_ack === 1'b1)) begin
      core_edges(1);
      waited++;
      if (waited > 400) begin
        $display("TIMEOUT %0d traffic state: streak %0d res_ready %b exp_ready %b bk_valid %b read %0d csr_ack %b",
                 index, grant_streak, res_ready, exp_ready, bk_valid, read_open, csr_ack);
        $finish;
      end
    end
    $display("STATE %0d res_ready %b exp_ready %b res_grant %b bk_valid %b csr_ack %b at %0d",
             index, res_ready, exp_ready, res_grant, bk_valid, csr_ack, ps($realtime));

    fork
      begin
        #(core_offset);
        watched_valid = bk_valid;
        low_seen = '0;
        core_rst_n = 1'b0;
        core_watch = 1;
        $display("FALL %0d core %0d offset %0d", index, ps($realtime), ps(core_offset));
        core_edges(8);
        traffic = 0;
        drop_traffic();
        core_watch = 0;
        core_edges(1);
        #(core_offset);
        high_seen = '0;
        rise_watch = 1;
        core_rst_n = 1'b1;
        $display("RISE %0d core %0d", index, ps($realtime));
        core_edges(8);
        rise_watch = 0;
      end
      begin
        @(posedge reg_clk);
        #(reg_offset);
        reg_rst_n = 1'b0;
        reg_watch = 1;
        $display("FALL %0d reg %0d offset %0d", index, ps($realtime), ps(reg_offset));
        reg_edges(6);
        reg_watch = 0;
        read_wanted = 0;
        reg_edges(1);
        #(reg_offset);
        reg_rst_n = 1'b1;
        reg_edges(4);
      end
    join
    if (!low_seen[0] || !low_seen[1] || !low_seen[2] || !low_seen[3] || !low_seen[4]) begin
      $display("NOLOW %0d %b %b", index, low_seen, watched_valid);
    end
  endtask

  initial begin
    // both domains start in reset from X
    core_edges(24);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_edges(12);
    $display("BEGIN %0d", ps($realtime));
    for (int index = 0; index < phases; index++) begin
      phase = index;
      run_phase(index);
    end
    phase = -1;
    $display("END %0d phases", phases);
    $finish;
  end

endmodule
