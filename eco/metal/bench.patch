--- a/model/eca_model.sv
+++ b/model/eca_model.sv
@@ -7,9 +7,12 @@
   localparam int TAGS = 64;
   localparam int SLOT_SPACE = 128;
 
-  // free slots that every grant leaves in each targeted slice
+  // free slots that every grant leaves in each targeted slice while RESERVE_OFF is clear
   localparam int GRANT_RESERVE = 2;
 
+  // last edge of a CONTROL write that may never have been performed
+  localparam int EDGE_NEVER = 1 << 30;
+
   typedef struct packed {
     logic [255:0] data;
     logic [2:0] slice;
@@ -131,6 +134,12 @@
     logic [15:0] expected;
     int hold;
     int answers;
+    int last_answer_edge;
+
+    // CONTROL writes of RESERVE_OFF, oldest first, each performed at an edge from first to last
+    bit control_bit [$];
+    int control_first [$];
+    int control_last [$];
 
     // allocation and tracker
     int free [SLICES];
@@ -164,6 +173,10 @@
       has_expected = 0;
       expected = '0;
       hold = 0;
+      last_answer_edge = -1;
+      control_bit.delete();
+      control_first.delete();
+      control_last.delete();
       tracker.delete();
       for (int s = 0; s < SLICES; s++) begin
         free[s] = slots;
@@ -197,6 +210,54 @@
       queue_edge.push_back(edge_number);
     endfunction
 
+    // RESERVE_OFF
+
+    function void control_started(bit value, int first_edge);
+      control_bit.push_back(value);
+      control_first.push_back(first_edge);
+      control_last.push_back(EDGE_NEVER);
+    endfunction
+
+    function void control_written(int first_edge, int last_edge);
+      if (control_last.size() > 0) begin
+        control_first[control_first.size() - 1] = first_edge;
+        control_last[control_last.size() - 1] = last_edge;
+      end
+    endfunction
+
+    // the value that a reservation entering the head at edge_number takes: 0 or 1, or 2 when
+    // a write around that edge leaves it open
+    function int reserve_off_at(int edge_number);
+      int value;
+      value = 0;
+      foreach (control_bit[k]) begin
+        if (control_last[k] < edge_number) begin
+          value = control_bit[k];
+        end else if (control_first[k] < edge_number && value != int'(control_bit[k])) begin
+          value = 2;
+        end
+      end
+      return value;
+    endfunction
+
+    function int reserve_off_now();
+      return reserve_off_at(EDGE_NEVER);
+    endfunction
+
+    // a read found the bit, so every earlier write is settled
+    function void reserve_off_found(bit value, int edge_number);
+      control_bit.delete();
+      control_first.delete();
+      control_last.delete();
+      control_bit.push_back(value);
+      control_first.push_back(-1);
+      control_last.push_back(edge_number);
+    endfunction
+
+    function int reserve_for(int rule);
+      return rule == 0 ? GRANT_RESERVE : 0;
+    endfunction
+
     // an entry is free once every beat of it and of every older entry was sent
     function bit entry_free(logic [5:0] tag, int edge_number);
       eca_primitive owner;
@@ -224,6 +285,8 @@
       bit bad_count;
       bit bad_mask;
       int available;
+      int head_edge;
+      int rule;
 
       entry = null;
       if (queue_word.size() == 0) begin
@@ -232,6 +295,11 @@
       word = queue_word.pop_front();
       accepted = queue_edge.pop_front();
       answers++;
+
+      // the head loads at the answer ahead of it, or at the edge after the handshake
+      head_edge = accepted + 1 > last_answer_edge ? accepted + 1 : last_answer_edge;
+      last_answer_edge = edge_number;
+      rule = reserve_off_at(head_edge);
       if (edge_number < accepted + 2) begin
         return mismatch($sformatf("reservation taken at edge %0d answered at edge %0d, before the second edge after it", accepted, edge_number));
       end
@@ -264,12 +332,15 @@
       end
       entry = new(answers, word, edge_number);
 
-      // rule 2
-      bad_count = count == 0 || count > slots - GRANT_RESERVE;
+      // rule 2, with a count between the two limits judged by the answer when the rule is open
+      bad_count = count == 0 || count > slots - reserve_for(rule);
       bad_mask = mask == 0;
+      if (rule == 2 && count > slots - GRANT_RESERVE && count <= slots && !bad_mask) begin
+        bad_count = refused === 1'b1;
+      end
       if (bad_count || bad_mask) begin
         if (refused !== 1'b1) begin
-          return mismatch($sformatf("wave %08h with count %0d and mask %02h granted", wave, count, mask));
+          return mismatch($sformatf("wave %08h with count %0d and mask %02h granted (RESERVE_OFF %0d as it entered the head at edge %0d)", wave, count, mask, rule, head_edge));
         end
         error[1] = error[1] | bad_count;
         error[2] = error[2] | bad_mask;
@@ -280,13 +351,13 @@
 
         // rule 3
         if (refused !== 1'b0) begin
-          return mismatch($sformatf("wave %08h (sequence %0d, count %0d, mask %02h) refused", wave, seq, count, mask));
+          return mismatch($sformatf("wave %08h (sequence %0d, count %0d, mask %02h) refused (RESERVE_OFF %0d as it entered the head at edge %0d)", wave, seq, count, mask, rule, head_edge));
         end
         for (int s = 0; s < SLICES; s++) begin
           if (mask[s]) begin
             available = free[s] - (credit_edge[s] == edge_number ? 1 : 0);
-            if (available < count + GRANT_RESERVE) begin
-              return mismatch($sformatf("wave %08h granted %0d slots in slice %0d, which had %0d free, less than the count plus %0d", wave, count, s, available, GRANT_RESERVE));
+            if (available < count + reserve_for(rule)) begin
+              return mismatch($sformatf("wave %08h granted %0d slots in slice %0d, which had %0d free, less than the count plus %0d (RESERVE_OFF %0d as it entered the head at edge %0d)", wave, count, s, available, reserve_for(rule), rule, head_edge));
             end
           end
         end
--- a/tb/eca_tb.sv
+++ b/tb/eca_tb.sv
@@ -30,14 +30,14 @@
   localparam logic [7:0] ADDR_ERROR_WAVE = 8'h44;
   localparam logic [7:0] ADDR_CREDIT_ERROR = 8'h48;
 
-  localparam logic [7:0] ID_VERSION = 8'h02;
+  localparam logic [7:0] ID_VERSION = 8'h03;
 
   localparam int CSR_IDLE = 0;
   localparam int CSR_WAIT_ACK = 1;
   localparam int CSR_WAIT_RELEASE = 2;
 
   localparam int CSR_LIMIT = 10;
-  localparam int WATCHDOG_CYCLES = 16000;
+  localparam int WATCHDOG_CYCLES = 24000;
 
   // the pin is low from time zero with no fall to count from, so a random start state gets two edges to clear
   localparam int POWER_UP_EDGES = 2;
@@ -143,6 +143,9 @@
   bit started = 1'b0;
   bit failed;
 
+  // RESERVE_OFF that the run's writes of CONTROL carry
+  bit reserve_setting;
+
   // core domain
 
   int core_edge;
@@ -314,6 +317,7 @@
     slots = 128;
     model = new(slots);
     failed = 0;
+    reserve_setting = 0;
 
     core_clk = 1'b0;
     reg_clk = 1'b0;
@@ -465,10 +469,23 @@
       stall[s] = 0;
       credit_on[s] = 1;
       credit_budget[s] = -1;
-      slice_limit[s] = slots - GRANT_RESERVE;
+      slice_limit[s] = slots - reserve();
     end
   endfunction
 
+  function automatic int reserve();
+    return reserve_setting ? 0 : GRANT_RESERVE;
+  endfunction
+
+  function automatic logic [31:0] control_word(bit hold);
+    return {30'd0, reserve_setting, hold};
+  endfunction
+
+  // figures of a pass with RESERVE_OFF set carry its name
+  function automatic string figure(string name);
+    return reserve_setting ? {"reserve_off_", name} : name;
+  endfunction
+
   // clocks
 
   initial begin
@@ -667,6 +684,7 @@
   function automatic void lose_core_state();
     logic [63:0] kept [$];
     model.reset();
+    reserve_setting = 0;
     offered.delete();
     foreach (res_fifo[k]) begin
       if (!wrong_words.exists(res_fifo[k])) begin
@@ -776,12 +794,12 @@
     int total;
     total = 0;
     foreach (offered[k]) begin
-      if (offered[k][8 + s] && reservation_beats(offered[k], slots) > 0) begin
+      if (offered[k][8 + s] && reservation_beats(offered[k], slots, reserve()) > 0) begin
         total += offered[k][7:0];
       end
     end
     foreach (res_fifo[k]) begin
-      if (res_fifo[k][8 + s] && reservation_beats(res_fifo[k], slots) > 0) begin
+      if (res_fifo[k][8 + s] && reservation_beats(res_fifo[k], slots, reserve()) > 0) begin
         total += res_fifo[k][7:0];
       end
     end
@@ -803,10 +821,10 @@
     int total;
     total = 0;
     foreach (offered[k]) begin
-      total += reservation_beats(offered[k], slots);
+      total += reservation_beats(offered[k], slots, reserve());
     end
     foreach (res_fifo[k]) begin
-      total += reservation_beats(res_fifo[k], slots);
+      total += reservation_beats(res_fifo[k], slots, reserve());
     end
     return total;
   endfunction
@@ -860,7 +878,7 @@
         candidates.delete(pick);
       end
       word = push_reservation(mask, count);
-      pool += reservation_beats(word, slots);
+      pool += reservation_beats(word, slots, reserve());
     end
   endfunction
 
@@ -1206,6 +1224,7 @@
           csr_during_core_reset = core_in_reset || core_pin_low || core_act_pending;
           if (csr_request_write && csr_request_addr == ADDR_CONTROL) begin
             model.hold = 2;
+            model.control_started(csr_request_data[1], core_edge + 1);
           end
         end
       end
@@ -1319,6 +1338,13 @@
   function automatic void apply_register_write(logic [7:0] addr, logic [31:0] data);
     if (addr == ADDR_CONTROL) begin
       model.hold = data[0];
+
+      // a core reset during the access leaves open whether the write came before it or after
+      if (core_resets != csr_core_resets) begin
+        model.control_started(data[1], csr_first_edge);
+      end else begin
+        model.control_written(csr_first_edge, csr_last_edge);
+      end
     end
     if (addr == ADDR_ERROR) begin
       model.error_write(data);
@@ -1617,8 +1643,14 @@
     request_reg_reset(low_cycles);
   endtask
 
+  task automatic expect_control(string name);
+    int reserve_off;
+    reserve_off = model.reserve_off_now();
+    expect_register(ADDR_CONTROL, {30'd0, reserve_off == 1, model.hold == 1}, reserve_off == 2 ? 32'hffff_fffd : 32'hffff_ffff, name);
+  endtask
+
   task automatic check_registers();
-    expect_register(ADDR_CONTROL, {31'd0, model.hold == 1}, 32'hffff_ffff, "CONTROL");
+    expect_control("CONTROL");
     expect_register(ADDR_STATUS, model.status_value(), model.status_mask(), "STATUS");
     expect_register(ADDR_TRACKER, model.tracker_value(), model.tracker_mask(), "TRACKER");
     expect_register(ADDR_HEAD_WAVE, model.head_wave_value(), 32'hffff_ffff, "HEAD_WAVE");
@@ -1663,12 +1695,21 @@
     model.slots = slots;
     model.reset();
     for (int s = 0; s < SLICES; s++) begin
-      slice_limit[s] = slots - GRANT_RESERVE;
+      slice_limit[s] = slots - reserve();
     end
     check_registers();
   endtask
 
-  // the ECO revision's checks share one run, each from a core reset as after bring-up
+  // no read-back here, so that a check of the grant rule comes first
+  task automatic set_reserve_off(bit value);
+    reserve_setting = value;
+    for (int s = 0; s < SLICES; s++) begin
+      slice_limit[s] = slots - reserve();
+    end
+    csr_write_register(ADDR_CONTROL, control_word(model.hold == 1));
+  endtask
+
+  // checks that share one run each start from a core reset, as after bring-up
   task automatic next_check();
     check_idle();
     request_core_reset(2);
@@ -1680,15 +1721,29 @@
   task automatic run_test();
     bring_up();
     case (test_name)
-      "workload": test_workload();
-      "grant": test_grant();
+      "workload": begin
+        test_workload();
+        next_check();
+        set_reserve_off(1);
+        test_workload();
+      end
+      "grant": begin
+        test_grant();
+        next_check();
+        set_reserve_off(1);
+        test_grant();
+      end
       "credit": test_credit();
       "core_reset": test_core_reset();
       "reg_reset": test_reg_reset();
       "errors": test_errors();
       "registers": test_registers();
       "stall": test_stall();
-      "slots": test_slots();
+      "slots": begin
+        test_slots();
+        next_check();
+        test_stall();
+      end
       "random": test_random();
       "reserve": test_reserve();
       "reserve_next": test_reserve_next();
@@ -1709,6 +1764,28 @@
         next_check();
         test_credit_error_reset();
       end
+      "control": test_control();
+      "reserve_off": test_reserve_off();
+      "reserve_off_next": test_reserve_off_next();
+      "reserve_off_count": test_reserve_off_count();
+      "reserve_waiting": test_reserve_waiting();
+      "reserve_edge": test_reserve_edge();
+      "reserve_reset": test_reserve_reset();
+      "metal": begin
+        test_control();
+        next_check();
+        test_reserve_off();
+        next_check();
+        test_reserve_off_next();
+        next_check();
+        test_reserve_off_count();
+        next_check();
+        test_reserve_waiting();
+        next_check();
+        test_reserve_edge();
+        next_check();
+        test_reserve_reset();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     check_idle();
@@ -1757,7 +1834,7 @@
       fail($sformatf("export window closed after %0d cycles, before the slices were full: %s", window_offered, summary()));
     end
     rate = 100 * window_accepted / window_offered;
-    $display("FIGURE export_rate_pct %0d", rate);
+    $display("FIGURE %s %0d", figure("export_rate_pct"), rate);
     $display("export window: %0d beats in %0d cycles", window_accepted, window_offered);
 
     // drain
@@ -1784,9 +1861,9 @@
         worst = rate;
       end
     end
-    $display("FIGURE drain_rate_pct %0d", worst);
-    $display("FIGURE workload_start_ns %0d", int'(start_time));
-    $display("FIGURE workload_end_ns %0d", int'($realtime));
+    $display("FIGURE %s %0d", figure("drain_rate_pct"), worst);
+    $display("FIGURE %s %0d", figure("workload_start_ns"), int'(start_time));
+    $display("FIGURE %s %0d", figure("workload_end_ns"), int'($realtime));
     expect_register(ADDR_CREDIT_ERROR, 32'd0, 32'hffff_ffff, "CREDIT_ERROR after legal credits only");
   endtask
 
@@ -1806,8 +1883,10 @@
     int collide_slices [2];
     int slice;
     int free_before;
+    int reserve_left;
 
     default_traffic();
+    reserve_left = reserve();
     for (int s = 0; s < SLICES; s++) begin
       ready_pct[s] = 100;
     end
@@ -1829,15 +1908,15 @@
       fail($sformatf("res_ready was low in %0d cycles of back-to-back reservations that fit", ready_drops));
     end
     rate = 100 * grant_count / (grant_last - grant_first + 1);
-    $display("FIGURE grant_rate_pct %0d", rate);
+    $display("FIGURE %s %0d", figure("grant_rate_pct"), rate);
     $display("%0d grants from edge %0d to edge %0d", grant_count, grant_first, grant_last);
     wait_quiet(1000);
 
     // a slice down to its reserve holds its reservation while the queue takes the next
     // (slot-counting hazard)
     credit_on[2] = 0;
-    fill = push_reservation(8'h04, slots - GRANT_RESERVE);
-    `WAIT_UNTIL(model.sent_count[2] == slots - GRANT_RESERVE, slots + 200, "slice 2 not filled")
+    fill = push_reservation(8'h04, slots - reserve_left);
+    `WAIT_UNTIL(model.sent_count[2] == slots - reserve_left, slots + 200, "slice 2 not filled")
     first = push_reservation(8'h04, 4);
     second = push_reservation(8'h08, 1);
     third = push_reservation(8'h10, 1);
@@ -1850,14 +1929,14 @@
       fail("res_ready high with a full request queue");
     end
     expect_register(ADDR_STATUS, model.status_value(), 32'hffff_ffff, "STATUS with a waiting head");
-    expect_register(ADDR_FREE_COUNT + 8'd8, 32'(GRANT_RESERVE), 32'hffff_ffff, "FREE_COUNT[2] of a slice down to its reserve");
+    expect_register(ADDR_FREE_COUNT + 8'd8, 32'(reserve_left), 32'hffff_ffff, "FREE_COUNT[2] of a slice down to its reserve");
     credit_budget[2] = 3;
     credit_on[2] = 1;
     cycles(40);
     if (answer_index(first) >= 0) begin
-      fail($sformatf("reservation for 4 slots granted with %0d free", GRANT_RESERVE + 3));
+      fail($sformatf("reservation for 4 slots granted with %0d free", reserve_left + 3));
     end
-    expect_register(ADDR_FREE_COUNT + 8'd8, 32'(GRANT_RESERVE + 3), 32'hffff_ffff, "FREE_COUNT[2] after three credits");
+    expect_register(ADDR_FREE_COUNT + 8'd8, 32'(reserve_left + 3), 32'hffff_ffff, "FREE_COUNT[2] after three credits");
     credit_budget[2] = 1;
     wait_answer(first, 40, edge_number);
     wait_answer(third, 20, edge_number);
@@ -1866,8 +1945,8 @@
     // grants and credits on one counter in one cycle
     credit_on[0] = 0;
     credit_on[7] = 0;
-    fill = push_reservation(8'h81, slots - GRANT_RESERVE);
-    `WAIT_UNTIL(model.sent_count[0] == slots - GRANT_RESERVE && model.sent_count[7] == slots - GRANT_RESERVE, 2 * slots + 200, "slices 0 and 7 not filled")
+    fill = push_reservation(8'h81, slots - reserve_left);
+    `WAIT_UNTIL(model.sent_count[0] == slots - reserve_left && model.sent_count[7] == slots - reserve_left, 2 * slots + 200, "slices 0 and 7 not filled")
     for (int k = 0; k < 30; k++) begin
       void'(push_reservation(k % 3 == 0 ? 8'h01 : (k % 3 == 1 ? 8'h80 : 8'h81), 1));
     end
@@ -2585,7 +2664,7 @@
 
     // CONTROL and HOLD
     csr_write_register(ADDR_CONTROL, 32'hffff_ffff);
-    expect_register(ADDR_CONTROL, 32'd1, 32'hffff_ffff, "CONTROL after writing ones");
+    expect_register(ADDR_CONTROL, 32'd3, 32'hffff_ffff, "CONTROL after writing ones");
     answers.delete();
     for (int k = 0; k < 3; k++) begin
       answers.push_back(push_reservation(8'(1 << k), 2));
@@ -2972,8 +3051,11 @@
     int s;
     int slot;
     int action;
+    bit reserve_off;
 
     default_traffic();
+    reserve_off = seed % 2 == 0;
+    set_reserve_off(reserve_off);
     for (int k = 0; k < SLICES; k++) begin
       ready_pct[k] = random.range(50, 100);
     end
@@ -2986,7 +3068,13 @@
 
     for (int round = 0; round < 10; round++) begin
       cycles(random.range(80, 200));
-      action = random.range(0, 7);
+
+      // both settings in every run
+      if (round == 5) begin
+        reserve_off = !reserve_off;
+        set_reserve_off(reserve_off);
+      end
+      action = random.range(0, 8);
       case (action)
         0: begin
           s = random.range(0, 7);
@@ -3004,25 +3092,29 @@
           end
         end
         2: begin
-          csr_write_register(ADDR_CONTROL, 32'd1);
+          csr_write_register(ADDR_CONTROL, control_word(1));
           cycles(random.range(5, 40));
-          csr_write_register(ADDR_CONTROL, 32'd0);
+          csr_write_register(ADDR_CONTROL, control_word(0));
         end
         3: begin
           if (model.has_expected && !core_in_reset) begin
             void'(push_wrong_sequence(8'(random.range(0, 255)), random.range(0, 3)));
           end
           void'(push_reservation(8'(random.range(0, 255)), random.range(0, 1) * (slots + 1)));
+          void'(push_reservation(8'(1 << random.range(0, 7)), slots - random.range(0, 1)));
         end
         4: begin
           expect_register(ADDR_ID, {16'heca0, ID_VERSION, 8'(slots)}, 32'hffff_ffff, "ID");
-          expect_register(ADDR_CONTROL, 32'd0, 32'hffff_ffff, "CONTROL");
+          expect_control("CONTROL");
           expect_register(8'(4 * random.range(19, 63)), 32'd0, 32'hffff_ffff, "unmapped address");
         end
         5: begin
           if (seed % 2 == 0) begin
             request_core_reset(random.range(2, 6));
             wait_core_ready();
+            if (reserve_off) begin
+              set_reserve_off(1);
+            end
           end else begin
             csr_start(0, ADDR_FREE_COUNT + 8'(4 * random.range(0, 7)), '0);
             wait (csr_state != CSR_IDLE);
@@ -3038,6 +3130,10 @@
           end
           credit_delay_max = random.range(1, 25);
         end
+        7: begin
+          reserve_off = !reserve_off;
+          set_reserve_off(reserve_off);
+        end
         default: begin
           s = random.range(0, 7);
           inject.push_back(random_beat(random, s, drop_tag(s)));
@@ -3076,18 +3172,20 @@
     int edge_number;
     int latency;
     int worst;
+    int reserve_left;
 
     default_traffic();
+    reserve_left = reserve();
     for (int k = 0; k < SLICES; k++) begin
       ready_pct[k] = 100;
     end
-    counts = '{1, 7, slots - GRANT_RESERVE};
+    counts = '{1, 7, slots - reserve_left};
     targets = '{2, 7, 0};
     worst = 0;
     foreach (counts[j]) begin
       s = targets[j];
       other = (s + 3) % SLICES;
-      fill_count = slots - counts[j] - 1;
+      fill_count = slots - counts[j] - reserve_left + 1;
       credit_on[s] = 0;
       fill = push_reservation(8'(1 << s), fill_count);
       wait_answer(fill, 40, edge_number);
@@ -3096,9 +3194,9 @@
       `WAIT_UNTIL(handshaken(word), 20, "reservation not taken")
       cycles(20);
       if (answer_index(word) >= 0) begin
-        fail($sformatf("reservation for %0d slots granted with %0d free in slice %0d", counts[j], counts[j] + 1, s));
+        fail($sformatf("reservation for %0d slots granted with %0d free in slice %0d", counts[j], counts[j] + reserve_left - 1, s));
       end
-      expect_register(ADDR_FREE_COUNT + 8'(4 * s), 32'(counts[j] + 1), 32'hffff_ffff, "FREE_COUNT one slot short of the reserve");
+      expect_register(ADDR_FREE_COUNT + 8'(4 * s), 32'(counts[j] + reserve_left - 1), 32'hffff_ffff, "FREE_COUNT one slot short of the reserve");
       expect_register(ADDR_STATUS, model.status_value(), 32'hffff_ffff, "STATUS with the head held back by the reserve");
       latency_request[s] = 1;
       `WAIT_UNTIL(!latency_request[s], 5, "latency credit not sent")
@@ -3106,15 +3204,15 @@
       latency = edge_number - latency_edge[s];
       $display("count %0d, slice %0d: credit sampled at edge %0d, res_grant registered at edge %0d", counts[j], s, latency_edge[s], edge_number);
       if (latency > 5) begin
-        fail($sformatf("slice %0d: %0d edges from the credit that reached the count plus %0d to res_grant, more than 5", s, latency, GRANT_RESERVE));
+        fail($sformatf("slice %0d: %0d edges from the credit that reached the count plus %0d to res_grant, more than 5", s, latency, reserve_left));
       end
       if (latency > worst) begin
         worst = latency;
       end
-      expect_register(ADDR_FREE_COUNT + 8'(4 * s), 32'(GRANT_RESERVE), 32'hffff_ffff, "FREE_COUNT after a grant down to the reserve");
+      expect_register(ADDR_FREE_COUNT + 8'(4 * s), 32'(reserve_left), 32'hffff_ffff, "FREE_COUNT after a grant down to the reserve");
       wait_quiet(3 * slots + 1000);
     end
-    $display("FIGURE credit_latency_cycles %0d", worst);
+    $display("FIGURE %s %0d", figure("credit_latency_cycles"), worst);
   endtask
 
   // reserve seen at the edge after a grant
@@ -3128,15 +3226,17 @@
     int first_edge;
     int second_edge;
     int latency;
+    int reserve_left;
 
     default_traffic();
+    reserve_left = reserve();
     for (int k = 0; k < SLICES; k++) begin
       ready_pct[k] = 100;
     end
     s = 4;
     other = 1;
     for (int fits = 0; fits < 2; fits++) begin
-      fill_count = slots - 10 - fits;
+      fill_count = slots - 8 - reserve_left - fits;
       credit_on[s] = 0;
       fill = push_reservation(8'(1 << s), fill_count);
       wait_answer(fill, 40, first_edge);
@@ -3147,14 +3247,14 @@
       if (fits) begin
         wait_answer(second, 10, second_edge);
         if (second_edge != first_edge + 1) begin
-          fail($sformatf("reservation behind a grant that left 3 free in slice %0d answered at edge %0d, not at the edge after the grant (%0d)", s, second_edge, first_edge + 1));
+          fail($sformatf("reservation behind a grant that left %0d free in slice %0d answered at edge %0d, not at the edge after the grant (%0d)", reserve_left + 1, s, second_edge, first_edge + 1));
         end
       end else begin
         cycles(20);
         if (answer_index(second) >= 0) begin
-          fail($sformatf("reservation for 1 slot granted behind a grant that left %0d free in slice %0d", GRANT_RESERVE, s));
+          fail($sformatf("reservation for 1 slot granted behind a grant that left %0d free in slice %0d", reserve_left, s));
         end
-        expect_register(ADDR_FREE_COUNT + 8'(4 * s), 32'(GRANT_RESERVE), 32'hffff_ffff, "FREE_COUNT after a grant down to the reserve");
+        expect_register(ADDR_FREE_COUNT + 8'(4 * s), 32'(reserve_left), 32'hffff_ffff, "FREE_COUNT after a grant down to the reserve");
         expect_register(ADDR_STATUS, model.status_value(), 32'hffff_ffff, "STATUS with the head held back by the reserve");
         latency_request[s] = 1;
         `WAIT_UNTIL(!latency_request[s], 5, "latency credit not sent")
@@ -3538,4 +3638,356 @@
     discard_owed = 0;
   endtask
 
+  // RESERVE_OFF
+
+  task automatic expect_answer(logic [63:0] word, bit granted, string text);
+    int index;
+    index = answer_index(word);
+    if (index < 0) begin
+      fail($sformatf("no answer for wave %08h with count %0d, %s", word[63:32], word[7:0], text));
+    end else if (log_refused[index] !== !granted) begin
+      fail($sformatf("wave %08h with count %0d %s, %s", word[63:32], word[7:0], granted ? "refused" : "granted", text));
+    end
+  endtask
+
+  // reset value and read-back, with HOLD and RESERVE_OFF written apart
+  task automatic test_control();
+    logic [63:0] word;
+    logic [63:0] parked;
+    logic [63:0] behind;
+    int edge_number;
+
+    default_traffic();
+    for (int s = 0; s < SLICES; s++) begin
+      ready_pct[s] = 100;
+    end
+    expect_register(ADDR_ID, {16'heca0, ID_VERSION, 8'(slots)}, 32'hffff_ffff, "ID");
+    expect_register(ADDR_CONTROL, 32'd0, 32'hffff_ffff, "CONTROL after a core reset");
+
+    // RESERVE_OFF alone
+    set_reserve_off(1);
+    expect_register(ADDR_CONTROL, 32'd2, 32'hffff_ffff, "CONTROL after a write of RESERVE_OFF");
+    word = push_reservation(8'h02, slots - 1);
+    wait_answer(word, 40, edge_number);
+    expect_answer(word, 1, "with RESERVE_OFF set and HOLD clear");
+
+    // HOLD set beside it, then RESERVE_OFF cleared under HOLD
+    csr_write_register(ADDR_CONTROL, 32'd3);
+    expect_register(ADDR_CONTROL, 32'd3, 32'hffff_ffff, "CONTROL after setting HOLD beside RESERVE_OFF");
+    parked = push_reservation(8'h04, slots - 1);
+    `WAIT_UNTIL(handshaken(parked), 20, "reservation not taken under HOLD")
+    cycles(10);
+    reserve_setting = 0;
+    csr_write_register(ADDR_CONTROL, 32'd1);
+    expect_register(ADDR_CONTROL, 32'd1, 32'hffff_ffff, "CONTROL after clearing RESERVE_OFF under HOLD");
+    behind = push_reservation(8'h08, slots - 1);
+    `WAIT_UNTIL(handshaken(behind), 20, "reservation behind the parked one not taken")
+    cycles(40);
+    if (answer_index(parked) >= 0 || answer_index(behind) >= 0) begin
+      fail("reservation answered under HOLD after a write that cleared RESERVE_OFF");
+    end
+    csr_write_register(ADDR_CONTROL, 32'd0);
+    wait_answer(behind, 40, edge_number);
+    expect_answer(parked, 1, "which entered the head with RESERVE_OFF set and was answered after it was cleared");
+    expect_answer(behind, 0, "which entered the head after RESERVE_OFF was cleared");
+    expect_register(ADDR_CONTROL, 32'd0, 32'hffff_ffff, "CONTROL after clearing HOLD");
+    expect_register(ADDR_ERROR, 32'h2, 32'hffff_ffff, "ERROR after a count above 126 with RESERVE_OFF clear");
+    clear_errors();
+
+    // bits above 1, and HOLD cleared with RESERVE_OFF kept
+    csr_write_register(ADDR_CONTROL, 32'hffff_fffc);
+    expect_register(ADDR_CONTROL, 32'd0, 32'hffff_ffff, "CONTROL after a write of ones above bit 1");
+    csr_write_register(ADDR_CONTROL, 32'hffff_ffff);
+    expect_register(ADDR_CONTROL, 32'd3, 32'hffff_ffff, "CONTROL after a write of ones");
+    reserve_setting = 1;
+    csr_write_register(ADDR_CONTROL, 32'hffff_fffe);
+    expect_register(ADDR_CONTROL, 32'd2, 32'hffff_ffff, "CONTROL after clearing HOLD alone");
+    word = push_reservation(8'h10, slots - 1);
+    wait_answer(word, 40, edge_number);
+    expect_answer(word, 1, "after a write that cleared HOLD and kept RESERVE_OFF");
+    wait_quiet(3 * slots + 1000);
+  endtask
+
+  task automatic test_reserve_off();
+    set_reserve_off(1);
+    test_reserve();
+  endtask
+
+  task automatic test_reserve_off_next();
+    set_reserve_off(1);
+    test_reserve_next();
+  endtask
+
+  // counts of SLOTS - 1 and SLOTS legal with RESERVE_OFF set, refused behind a held entry above SLOTS
+  task automatic test_reserve_off_count();
+    logic [63:0] held;
+    logic [63:0] over [2];
+    logic [63:0] largest;
+    logic [63:0] below;
+    logic [63:0] after;
+    int edge_number;
+
+    default_traffic();
+    for (int s = 0; s < SLICES; s++) begin
+      ready_pct[s] = 100;
+    end
+    set_reserve_off(1);
+
+    hold_seq[int'(next_seq)] = 0;
+    held = push_reservation(8'h08, 2);
+    over[0] = push_reservation(8'h08, slots + 1);
+    below = push_reservation(8'h80, slots - 1);
+    largest = push_reservation(8'h60, slots);
+    over[1] = push_reservation(8'h30, 255);
+    after = push_reservation(8'h08, 1);
+    wait_answer(after, 60, edge_number);
+    cycles(30);
+    expect_answer(below, 1, "with slice 7 empty and RESERVE_OFF set");
+    expect_answer(largest, 1, "with slices 5 and 6 empty and RESERVE_OFF set");
+    expect_answer(over[0], 0, "above SLOTS");
+    expect_answer(over[1], 0, "above SLOTS");
+    expect_answer(after, 1, "behind counts above SLOTS");
+    expect_register(ADDR_STATUS, model.status_value(), 32'hffff_ffff, "STATUS after counts of SLOTS - 1 to 255");
+    expect_register(ADDR_TRACKER, model.tracker_value(), 32'hffff_ffff, "TRACKER behind a held entry");
+    expect_register(ADDR_HEAD_WAVE, held[63:32], 32'hffff_ffff, "HEAD_WAVE of the held entry");
+    expect_register(ADDR_HEAD_OUTSTANDING, 32'd2, 32'hffff_ffff, "HEAD_OUTSTANDING of the held entry");
+    expect_register(ADDR_ERROR, 32'h2, 32'hffff_ffff, "ERROR after counts above SLOTS");
+    expect_register(ADDR_ERROR_WAVE, over[1][63:32], 32'hffff_ffff, "ERROR_WAVE after counts above SLOTS");
+    expect_register(ADDR_FREE_COUNT + 8'd12, 32'(slots - 3), 32'hffff_ffff, "FREE_COUNT[3] with counts above SLOTS refused");
+    expect_register(ADDR_FREE_COUNT + 8'd20, 32'd0, 32'hffff_ffff, "FREE_COUNT[5] after a grant of SLOTS");
+    expect_register(ADDR_FREE_COUNT + 8'd24, 32'd0, 32'hffff_ffff, "FREE_COUNT[6] after a grant of SLOTS");
+    expect_register(ADDR_FREE_COUNT + 8'd28, 32'd1, 32'hffff_ffff, "FREE_COUNT[7] after a grant of SLOTS - 1");
+    release_wave(held);
+    wait_tracker_empty();
+    clear_errors();
+  endtask
+
+  // a write of RESERVE_OFF while a reservation waits in the head, both ways
+  task automatic test_reserve_waiting();
+    logic [63:0] fill;
+    logic [63:0] waiting;
+    logic [63:0] behind;
+    int s;
+    int count;
+    int fill_count;
+    int first_edge;
+    int second_edge;
+    int latency;
+
+    default_traffic();
+    for (int k = 0; k < SLICES; k++) begin
+      ready_pct[k] = 100;
+    end
+    s = 4;
+    count = 5;
+    for (int turn = 0; turn < 2; turn++) begin
+
+      // count plus 1 free with the reserve, count less 1 without
+      credit_on[s] = 0;
+      fill_count = turn == 0 ? slots - count - 1 : slots - count + 1;
+      fill = push_reservation(8'(1 << s), fill_count);
+      wait_answer(fill, 40, first_edge);
+      `WAIT_UNTIL(model.sent_count[s] == fill_count, 3 * slots, "beats of the fill not taken")
+      waiting = push_reservation(8'(1 << s), count);
+      `WAIT_UNTIL(handshaken(waiting), 20, "reservation not taken")
+      cycles(10);
+      set_reserve_off(turn == 0);
+      behind = push_reservation(8'(1 << s), 1);
+      `WAIT_UNTIL(handshaken(behind), 20, "reservation behind the waiting one not taken")
+      cycles(20);
+      if (answer_index(waiting) >= 0) begin
+        fail($sformatf("reservation for %0d slots that entered the head with RESERVE_OFF %0d granted with %0d free after the bit was written", count, turn, fill_count == slots - count - 1 ? count + 1 : count - 1));
+      end
+      latency_request[s] = 1;
+      `WAIT_UNTIL(!latency_request[s], 5, "latency credit not sent")
+      wait_answer(waiting, 30, first_edge);
+      latency = first_edge - latency_edge[s];
+      $display("RESERVE_OFF %0d written while waiting: credit sampled at edge %0d, res_grant registered at edge %0d", turn == 0, latency_edge[s], first_edge);
+      if (latency > 5) begin
+        fail($sformatf("slice %0d: %0d edges from the credit to res_grant, more than 5", s, latency));
+      end
+      expect_answer(waiting, 1, "after the credit");
+      if (turn == 0) begin
+
+        // two left, enough for one slot without the reserve
+        wait_answer(behind, 10, second_edge);
+        if (second_edge != first_edge + 1) begin
+          fail($sformatf("reservation for 1 slot that entered the head with RESERVE_OFF set, behind a grant that left 2 free, answered at edge %0d, not at %0d", second_edge, first_edge + 1));
+        end
+      end else begin
+
+        // one left after a further credit, short of the reserve
+        latency_request[s] = 1;
+        `WAIT_UNTIL(!latency_request[s], 5, "credit not sent")
+        cycles(20);
+        if (answer_index(behind) >= 0) begin
+          fail("reservation for 1 slot that entered the head with RESERVE_OFF clear granted with 1 free");
+        end
+        credit_budget[s] = 2;
+        credit_on[s] = 1;
+        wait_answer(behind, 40, second_edge);
+      end
+      expect_answer(behind, 1, "behind the waiting one");
+      wait_quiet(3 * slots + 1000);
+    end
+  endtask
+
+  // a write of RESERVE_OFF at the edge at which a reservation enters an empty head, and a
+  // refusal for its count just before the write
+  task automatic test_reserve_edge();
+    logic [63:0] word;
+    logic [63:0] again;
+    logic [31:0] data;
+    int offsets [5];
+    int slice;
+    int raise_edge;
+    int access_edge;
+    int handshake_edge;
+    int edge_number;
+    int answered;
+    bit old_value;
+    bit new_value;
+    bit granted;
+
+    default_traffic();
+    for (int s = 0; s < SLICES; s++) begin
+      ready_pct[s] = 100;
+    end
+    calibrate_access(1);
+    $display("access edge %0d core edges after csr_req rose for a write", write_offset);
+    wait_quiet(1000);
+
+    slice = 6;
+    offsets = '{1, 0, -1, 2, -2};
+    for (int turn = 0; turn < 2; turn++) begin
+      old_value = turn == 1;
+      new_value = !old_value;
+      foreach (offsets[k]) begin
+        set_reserve_off(old_value);
+        timed_slot(raise_edge);
+        access_edge = raise_edge + write_offset;
+        handshake_edge = access_edge + offsets[k] - 1;
+        first_handshake_edge = -1;
+        word = timed_reservation(8'(1 << slice), slots - 1, handshake_edge);
+        reserve_setting = new_value;
+        timed_access(1, ADDR_CONTROL, control_word(0), raise_edge, data);
+        wait_answer(word, 40, edge_number);
+        if (first_handshake_edge != handshake_edge) begin
+          fail($sformatf("bench: reservation taken at edge %0d, not %0d", first_handshake_edge, handshake_edge));
+        end
+        if (edge_number != handshake_edge + 2) begin
+          fail($sformatf("reservation taken at edge %0d into an empty head answered at edge %0d", handshake_edge, edge_number));
+        end
+        granted = offsets[k] >= 1 ? new_value : old_value;
+        $display("write of RESERVE_OFF %0d with access edge %0d, count %0d entering the head at edge %0d: %s", new_value, access_edge, slots - 1, handshake_edge + 1, log_refused[answer_index(word)] ? "refused" : "granted");
+        expect_answer(word, granted, $sformatf("entering the head %0d edges after the access edge of a write of RESERVE_OFF from %0d to %0d", offsets[k], old_value, new_value));
+
+        // the refusal stands, and the wave goes again at the expected sequence under the new rule
+        if (!granted) begin
+          expect_register(ADDR_ERROR, 32'h2, 32'hffff_ffff, "ERROR after a count refused before RESERVE_OFF was written");
+          answered = log_wave.size();
+          again = reservation_word(word[63:32], next_seq, word[15:8], word[7:0]);
+          next_seq++;
+          res_fifo.push_back(again);
+          `WAIT_UNTIL(log_wave.size() > answered, 40, "reservation sent again not answered")
+          if (log_refused[answered] !== !new_value) begin
+            fail($sformatf("wave %08h with count %0d sent again after RESERVE_OFF was written to %0d %s", word[63:32], word[7:0], new_value, new_value ? "refused" : "granted"));
+          end
+          expect_register(ADDR_ERROR, 32'h2, 32'hffff_ffff, "ERROR until cleared after a count refused before RESERVE_OFF was written");
+          clear_errors();
+        end
+        wait_quiet(3 * slots + 1000);
+      end
+    end
+  endtask
+
+  // core and register resets with RESERVE_OFF set
+  task automatic test_reserve_reset();
+    logic [63:0] parked [3];
+    logic [63:0] word;
+    logic [63:0] fill;
+    logic [63:0] waiting;
+    logic [31:0] data;
+    int delays [5];
+    int edge_number;
+    bit aborted;
+
+    default_traffic();
+    for (int s = 0; s < SLICES; s++) begin
+      ready_pct[s] = 100;
+    end
+
+    // a core reset clears the bit and drops the head and the queue
+    set_reserve_off(1);
+    word = push_reservation(8'h01, slots - 1);
+    wait_answer(word, 40, edge_number);
+    expect_answer(word, 1, "with RESERVE_OFF set before a core reset");
+    wait_quiet(3 * slots + 1000);
+    csr_write_register(ADDR_CONTROL, 32'd3);
+    for (int k = 0; k < 3; k++) begin
+      parked[k] = push_reservation(8'(1 << k), slots - 1);
+    end
+    `WAIT_UNTIL(handshaken(parked[2]), 20, "reservations not taken under HOLD")
+    request_core_reset(2);
+    word = push_reservation(8'h08, slots - 1);
+    wait_core_ready();
+    wait_answer(word, 40, edge_number);
+    expect_answer(word, 0, "as the first reservation after a core reset");
+    foreach (parked[k]) begin
+      if (answer_index(parked[k]) >= 0) begin
+        fail("reservation held in the head or the queue answered after a core reset");
+      end
+    end
+    expect_register(ADDR_CONTROL, 32'd0, 32'hffff_ffff, "CONTROL after a core reset with both bits set");
+    expect_register(ADDR_STATUS, model.status_value(), 32'hffff_ffff, "STATUS after a core reset emptied the queue");
+    clear_errors();
+
+    // the compare takes the reserve again
+    credit_on[4] = 0;
+    fill = push_reservation(8'h10, slots - 8);
+    `WAIT_UNTIL(model.sent_count[4] == slots - 8, 3 * slots, "beats of the fill not taken")
+    waiting = push_reservation(8'h10, 7);
+    `WAIT_UNTIL(handshaken(waiting), 20, "reservation not taken")
+    cycles(20);
+    if (answer_index(waiting) >= 0) begin
+      fail("reservation for 7 slots granted with 8 free after a core reset cleared RESERVE_OFF");
+    end
+    credit_on[4] = 1;
+    wait_answer(waiting, 60, edge_number);
+    wait_quiet(3 * slots + 1000);
+
+    // a register reset keeps the bit
+    set_reserve_off(1);
+    request_reg_reset(3);
+    csr_early = 1;
+    csr_read(ADDR_CONTROL, data);
+    csr_early = 0;
+    if (data !== 32'd2) begin
+      fail($sformatf("CONTROL reads %08h in the first access after a register reset, expected 00000002", data));
+    end
+    word = push_reservation(8'h20, slots - 1);
+    wait_answer(word, 40, edge_number);
+    expect_answer(word, 1, "after a register reset with RESERVE_OFF set");
+    wait_quiet(3 * slots + 1000);
+
+    // writes cut off by a register reset set both bits or neither
+    delays = '{-1, 0, 1, 2, 5};
+    foreach (delays[k]) begin
+      csr_start(1, ADDR_CONTROL, 32'd1);
+      cut_access(delays[k], 3);
+      csr_finish(data, aborted);
+      csr_read(ADDR_CONTROL, data);
+      $display("register reset %0d reg_clk cycles into a write of 1 over 2 in CONTROL: %s, CONTROL then %08h", delays[k], aborted ? "cut off" : "acknowledged", data);
+      if (data !== 32'd2 && data !== 32'd1) begin
+        fail($sformatf("CONTROL reads %08h after a register reset cut a write of 00000001 over 00000002", data));
+      end
+      model.hold = data[0];
+      model.reserve_off_found(data[1], csr_first_edge);
+      if (data[0]) begin
+        csr_write_register(ADDR_CONTROL, 32'd2);
+      end
+      expect_control("CONTROL after a cut write");
+    end
+  endtask
+
 endmodule
--- a/tb/eca_tb_pkg.sv
+++ b/tb/eca_tb_pkg.sv
@@ -49,10 +49,10 @@
     return {wave, seq, mask, count};
   endfunction
 
-  function automatic int reservation_beats(logic [63:0] word, int slots);
+  function automatic int reservation_beats(logic [63:0] word, int slots, int reserve);
     int count;
     count = word[7:0];
-    if (count == 0 || count > slots - GRANT_RESERVE) begin
+    if (count == 0 || count > slots - reserve) begin
       return 0;
     end
     return count * $countones(word[15:8]);
