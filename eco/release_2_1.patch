diff -ruN a/rtl/wfl_axi_regs.sv b/rtl/wfl_axi_regs.sv
--- a/rtl/wfl_axi_regs.sv
+++ b/rtl/wfl_axi_regs.sv
@@ -47,7 +47,9 @@
   input  logic [15:0]      parity_count,
   input  logic [3:0][15:0] overflow_count,
   output logic [5:0]       class_index,
-  input  logic [15:0]      class_count
+  input  logic [15:0]      class_count,
+  input  logic [9:0]       hard_level,       // results held in each queue
+  input  logic [9:0]       log_level
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5746_4C01;
@@ -143,6 +145,9 @@
   end
 
   // WRITE DECODE
+  // Only CMD, EVENTS and the three masks take writes. A write to a read-only
+  // register gets SLVERR like an address outside the map, whatever its
+  // strobes, and changes nothing.
   logic [9:0] write_word;
   logic       write_mapped;
   logic       write_low_byte;
@@ -152,12 +157,11 @@
 
   always_comb begin
     case (write_word)
-      10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h005, 10'h006, 10'h007, 10'h008,
-      10'h00C, 10'h00D, 10'h00E, 10'h00F: begin
+      10'h001, 10'h003, 10'h004, 10'h005, 10'h006: begin
         write_mapped = 1'b1;
       end
       default: begin
-        write_mapped = aw_addr[11:8] == 4'h1;
+        write_mapped = 1'b0;
       end
     endcase
   end
@@ -233,7 +237,13 @@
   // READ MULTIPLEXER
   // The address is in its register from the cycle in which arready is high,
   // so the data is read then and leaves with rvalid at the transfer edge.
+  // The queue levels join at the output of the other registers' multiplexer,
+  // which is kept as a net, so that the ECO adds one term to each bit and
+  // leaves the routed multiplexer of release 2.0 in place.
   logic [9:0]  read_word;
+  (* keep *) logic [31:0] register_value;
+  logic        register_mapped;
+  logic        level_read;
   logic [31:0] read_value;
   logic        read_mapped;
 
@@ -241,29 +251,33 @@
   assign class_index = ar_addr[7:2];
 
   always_comb begin
-    read_value = 32'd0;
-    read_mapped = 1'b1;
+    register_value = 32'd0;
+    register_mapped = 1'b1;
     case (read_word)
-      10'h000: read_value = ID_VALUE;
-      10'h001: read_value = 32'd0;
-      10'h002: read_value = {29'd0, init_busy, sweep_running, sweep_pending};
-      10'h003: read_value = {24'd0, events};
-      10'h004: read_value = {24'd0, hard_mask};
-      10'h005: read_value = {24'd0, ret_mask};
-      10'h006: read_value = {24'd0, dist_mask};
-      10'h007: read_value = {12'd0, set_id};
-      10'h008: read_value = {16'd0, parity_count};
-      10'h00C, 10'h00D, 10'h00E, 10'h00F: read_value = {16'd0, overflow_count[ar_addr[3:2]]};
+      10'h000: register_value = ID_VALUE;
+      10'h001: register_value = 32'd0;
+      10'h002: register_value = {29'd0, init_busy, sweep_running, sweep_pending};
+      10'h003: register_value = {24'd0, events};
+      10'h004: register_value = {24'd0, hard_mask};
+      10'h005: register_value = {24'd0, ret_mask};
+      10'h006: register_value = {24'd0, dist_mask};
+      10'h007: register_value = {12'd0, set_id};
+      10'h008: register_value = {16'd0, parity_count};
+      10'h00C, 10'h00D, 10'h00E, 10'h00F: register_value = {16'd0, overflow_count[ar_addr[3:2]]};
       default: begin
         if (ar_addr[11:8] == 4'h1) begin
-          read_value = {16'd0, class_count};
+          register_value = {16'd0, class_count};
         end else begin
-          read_mapped = 1'b0;
+          register_mapped = 1'b0;
         end
       end
     endcase
   end
 
+  assign level_read = read_word == 10'h009;
+  assign read_value = register_value | (level_read ? {6'd0, log_level, 6'd0, hard_level} : 32'd0);
+  assign read_mapped = register_mapped | level_read;
+
   // READ RESPONSE
   always_ff @(posedge axi_clk or negedge axi_rst_n) begin
     if (!axi_rst_n) begin
diff -ruN a/rtl/wfl_queue.sv b/rtl/wfl_queue.sv
--- a/rtl/wfl_queue.sv
+++ b/rtl/wfl_queue.sv
@@ -8,7 +8,8 @@
   output logic        slot_free,
   output logic        out_valid,
   output logic [63:0] out_data,
-  input  logic        out_ready
+  input  logic        out_ready,
+  output logic [9:0]  level                // results held, for the register file
 );
 
   // WRITE SIDE
@@ -154,10 +155,22 @@
     out_data <= skid_valid ? skid_data : capture_data;
   end
 
+  // LEVEL
+  // Results held from the cycle after the push until the transfer at the
+  // port: the written words not yet read, the word on the macro pins and the
+  // capture, skid and output registers. A full queue holds 512 + 2. The sum
+  // is kept as a net so that synthesis ends it here, beside the output stage,
+  // and only its ten bits run to the register file.
+  (* keep *) logic [9:0] level_sum;
+
+  assign level_sum = stored + 10'(read_valid) + 10'(capture_valid) + 10'(skid_valid) + 10'(out_valid);
+  assign level = level_sum;
+
   // CHECKS
   always_comb begin
     if (rst_n) begin
       assert final (!(push_valid && stored == 10'd512));
+      assert final (level <= 10'd514);
       assert final (!(skid_valid && !out_valid));
     end
   end
diff -ruN a/rtl/wfl_top.sv b/rtl/wfl_top.sv
--- a/rtl/wfl_top.sv
+++ b/rtl/wfl_top.sv
@@ -412,6 +412,8 @@
   logic [63:0] log_push_data;
   logic        log_slot_free;
   logic        log_arb_idle;
+  logic [9:0]  hard_level;
+  logic [9:0]  log_level;
 
   wfl_result_arb #(
     .LOG (1'b0)
@@ -455,7 +457,8 @@
     .slot_free  (hard_slot_free),
     .out_valid  (hf_valid),
     .out_data   (hf_data),
-    .out_ready  (hf_ready)
+    .out_ready  (hf_ready),
+    .level      (hard_level)
   );
 
   wfl_queue u_hl_queue (
@@ -467,7 +470,8 @@
     .slot_free  (log_slot_free),
     .out_valid  (hl_valid),
     .out_data   (hl_data),
-    .out_ready  (hl_ready)
+    .out_ready  (hl_ready),
+    .level      (log_level)
   );
 
   // CLASS COUNTS
@@ -538,7 +542,9 @@
     .parity_count   (parity_count),
     .overflow_count (overflow_count),
     .class_index    (class_index),
-    .class_count    (class_count)
+    .class_count    (class_count),
+    .hard_level     (hard_level),
+    .log_level      (log_level)
   );
 
   // SWEEP CONTROL
diff -ruN a/tb/wfl_bench.sv b/tb/wfl_bench.sv
--- a/tb/wfl_bench.sv
+++ b/tb/wfl_bench.sv
@@ -39,9 +39,9 @@
 package wfl_bench;
   import wfl_model::*;
 
-  localparam int QUEUE_HOLD = 514;          // results a stalled queue holds, its read pipeline and output stage included
   localparam int CLEAR_CYCLES = 512;
   localparam int POLL_LIMIT = 40000;
+  localparam int READ_LATENCY = 4;          // core cycles from an idle read channel's first arvalid edge to the transfer
 
   class testbench;
     virtual wfl_pins pins;
@@ -83,7 +83,7 @@
     bit          overflow_exact = 1'b1;
 
     // Result ports
-    int          ready_mode[2] = '{0, 0};     // 0 always, 1 never, 2 random runs, 3 after a wait
+    int          ready_mode[2] = '{0, 0};     // 0 always, 1 never, 2 random runs, 3 after a wait, 4 planned takes
     int          ready_percent[2] = '{100, 100};
     int          ready_longest[2] = '{1, 1};
     int          ready_run[2] = '{0, 0};
@@ -94,6 +94,9 @@
     bit          last_valid[2] = '{1'b0, 1'b0};
     logic [63:0] last_data[2];
     bit          last_taken[2] = '{1'b1, 1'b1};
+    bit          popped[2] = '{1'b0, 1'b0};   // a result leaves the port at the coming edge
+    longint      take_at[2][$];               // mode 4: cycles at which a result must be taken
+    int          take_credit[2] = '{0, 0};    // mode 4: results to take as soon as offered
     bit          watch_order = 1'b0;
     int          hard_order[$];               // partition of each hard result taken
     int          part_taken[2][PARTS];        // results taken, by queue and partition
@@ -123,6 +126,14 @@
     longint      access_cycle[int];
     longint      access_edge[int];
     longint      access_offered[int];         // axi_edges at the first edge that saw the request
+    bit          access_level_exact[int];     // QUEUE_LEVEL reads: exact value, or else the bound, in access_expect
+    int          level_reads[2] = '{0, 0};    // QUEUE_LEVEL reads checked exactly and against the bound
+    int          core_resets = 0;
+    longint      level_gone[2];               // results taken before the edge of the read in flight
+    int          level_epoch;                 // core resets before that edge
+    longint      level_last_gone[2];          // the same for the last QUEUE_LEVEL read answered
+    int          level_last_epoch = -1;
+    logic [31:0] level_last = '0;
     bit          hold_rready = 1'b0;
     bit          slow_responses = 1'b0;       // hold bready and rready low for a few AXI cycles
     int          bready_delay = 0;
@@ -243,6 +254,7 @@
 
     function void core_reset_taken();
       model.core_reset();
+      core_resets++;
       cut_pending = 0;
       limbo.delete();
     endfunction
@@ -281,6 +293,17 @@
           offered_for[queue] = 0;
           return 1'b1;
         end
+        4: begin
+          if (take_at[queue].size() > 0 && cycle >= take_at[queue][0]) begin
+            if (cycle > take_at[queue][0] || !valid)
+              fail($sformatf("%s result not offered for the take planned at cycle %0d", queue ? "hl" : "hf", take_at[queue][0]));
+            void'(take_at[queue].pop_front());
+            return valid;
+          end
+          if (!valid || take_credit[queue] == 0) return 1'b0;
+          take_credit[queue]--;
+          return 1'b1;
+        end
         default: begin
           if (ready_run[queue] <= 0) begin
             ready_level[queue] = random_below(100) < ready_percent[queue];
@@ -301,6 +324,7 @@
         data = (queue == 0) ? pins.hf_data : pins.hl_data;
         if (queue == 0) pins.hf_ready = choose_ready(0, valid === 1'b1);
         else pins.hl_ready = choose_ready(1, valid === 1'b1);
+        popped[queue] = 0;
         if (!armed || !pins.rst_n) begin
           last_valid[queue] = 0;
           continue;
@@ -314,6 +338,7 @@
         last_valid[queue] = (valid === 1'b1);
         last_data[queue] = data;
         last_taken[queue] = (valid === 1'b1) && (queue == 0 ? pins.hf_ready : pins.hl_ready);
+        popped[queue] = last_taken[queue];
         if (last_taken[queue]) begin
           if (cut_pending) cut();
           why = model.take_result(queue, data);
@@ -459,6 +484,7 @@
         access_edge[read_now.id] = axi_edges;
         access_expect[read_now.id] = model.read_value(read_now.address);
         access_expect_response[read_now.id] = mapped(read_now.address) ? RESP_OKAY : RESP_SLVERR;
+        if (is_level(read_now.address)) note_level(read_now.id);
         read_state = 2;
         rready_delay = slow_responses ? random_below(6) : 0;
       end
@@ -473,6 +499,7 @@
           fail($sformatf("read of 0x%03h answered %b, expected %b", read_now.address, pins.s_axi_rresp, access_expect_response[read_now.id]));
         if (!mapped(read_now.address) && pins.s_axi_rdata !== 32'h0)
           fail($sformatf("read of unmapped 0x%03h returned 0x%08h", read_now.address, pins.s_axi_rdata));
+        if (is_level(read_now.address)) check_level(read_now.id, pins.s_axi_rdata);
       end
 
       // Write channel
@@ -522,6 +549,56 @@
       waiting_rresp = pins.s_axi_rresp;
     endfunction
 
+    // QUEUE LEVEL READS
+    function bit is_level(logic [11:0] address);
+      return {address[11:2], 2'b00} == ADDR_QUEUE_LEVEL;
+    endfunction
+
+    // The level of the core cycle that ends at the address transfer, so a result taken at that edge still counts.
+    // Records taken around a command that is not yet swept can each add a cell or move one to the other queue.
+    function void note_level(int id);
+      longint most[2];
+      for (int q = 0; q < 2; q++) begin
+        most[q] = model.queue_level(q) + popped[q];
+        if (cut_pending) begin
+          most[q] += model.sweep_due(q);
+          foreach (limbo[i]) most[q] += count_ones(limbo[i][63:0]);
+        end
+        if (!model.level_exact() && most[q] > QUEUE_HOLD) most[q] = QUEUE_HOLD;
+      end
+      access_level_exact[id] = model.level_exact();
+      access_expect[id] = level_word(most[0], most[1]);
+      for (int q = 0; q < 2; q++) level_gone[q] = results_taken[q] - popped[q];
+      level_epoch = core_resets;
+    endfunction
+
+    function void check_level(int id, logic [31:0] value);
+      logic [31:0] due;
+      due = access_expect[id];
+      if (access_level_exact[id]) begin
+        level_reads[0]++;
+        if (value !== due)
+          fail($sformatf("QUEUE_LEVEL is %0d hard and %0d log (0x%08h), expected %0d and %0d", value[9:0], value[25:16],
+                         value, due[9:0], due[25:16]));
+      end else begin
+        level_reads[1]++;
+        if ($isunknown(value) || (value & ~32'h03FF_03FF) != 0 || value[9:0] > due[9:0] || value[25:16] > due[25:16])
+          fail($sformatf("QUEUE_LEVEL is 0x%08h during a sweep, above the bound of %0d hard and %0d log", value, due[9:0],
+                         due[25:16]));
+      end
+
+      // With no result taken from a port since the last read, and no core reset, its level can only have risen.
+      if (level_epoch == level_last_epoch) begin
+        if (level_gone[0] == level_last_gone[0] && value[9:0] < level_last[9:0])
+          fail($sformatf("hard level fell from %0d to %0d with no result taken", level_last[9:0], value[9:0]));
+        if (level_gone[1] == level_last_gone[1] && value[25:16] < level_last[25:16])
+          fail($sformatf("log level fell from %0d to %0d with no result taken", level_last[25:16], value[25:16]));
+      end
+      level_last = value;
+      level_last_gone = level_gone;
+      level_last_epoch = level_epoch;
+    endfunction
+
     function int start_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int lead = 0);
       axi_request_t request;
       request.address = address;
@@ -573,11 +650,12 @@
       data = access_data[id];
     endtask
 
-    // Reads a register and compares it with the model, which must then be quiet.
+    // Reads a register and compares it with the model, which must then be quiet. QUEUE_LEVEL moves with every
+    // take, so its response is checked against the level noted at the address transfer instead.
     task check_register(logic [11:0] address, string name);
       logic [31:0] value;
       read_register(address, value);
-      expect_equal(name, value, model.read_value(address));
+      if (!is_level(address)) expect_equal(name, value, model.read_value(address));
     endtask
 
     task check_overflow_count(int part);
@@ -594,6 +672,7 @@
       check_register(ADDR_PARITY_COUNT, "PARITY_COUNT");
       for (int p = 0; p < PARTS; p++) check_overflow_count(p);
       check_register(ADDR_SET_ID, "SET_ID");
+      check_register(ADDR_QUEUE_LEVEL, "QUEUE_LEVEL");
       read_register(ADDR_STATUS, value);
       expect_equal("STATUS", value, 32'h0);
       check_register(ADDR_HARD_MASK, "HARD_MASK");
@@ -619,6 +698,7 @@
       $display("FIGURE cycles %0d", cycle);
       $display("records accepted %0d, results %0d hard and %0d log, updates %0d, overflows %0d, sweeps %0d",
                accepted, results_taken[0], results_taken[1], model.updates, model.overflows, model.sweeps_run);
+      $display("QUEUE_LEVEL reads %0d exact, %0d against the sweep bound", level_reads[0], level_reads[1]);
       if (errors == 0 && offers.size() == 0) $display("BENCH PASS");
       else begin
         if (offers.size() != 0) $display("BENCH FAIL %0d records never offered", offers.size());
@@ -900,7 +980,7 @@
       logic [31:0] value;
       wfl_reference plan;
       logic [25:0] target[PARTS];
-      cycle_budget = 60000;
+      cycle_budget = 72000;
       start();
 
       // Set 0 with events, under changed masks
@@ -1062,6 +1142,8 @@
       axi_reset_in_backlog();
       core_reset_in_backlog(0);
       core_reset_in_backlog(1);
+
+      level_across_resets();
     endtask
 
     // RESETS WITH RESULTS IN FLIGHT
@@ -1734,7 +1816,7 @@
       int id;
       longint sent;
       logic [31:0] value;
-      cycle_budget = 16000;
+      cycle_budget = 34000;
       start();
       plan_load();
 
@@ -1785,6 +1867,8 @@
       settle();
       sweep();
       check_status_registers();
+
+      level_at_sweep_end();
     endtask
 
     task test_isolated();
@@ -1927,7 +2011,7 @@
     task test_status();
       logic [25:0] burst;
       logic [31:0] value;
-      cycle_budget = 50000;
+      cycle_budget = 54000;
       start();
       check_status_registers();
 
@@ -1989,6 +2073,7 @@
       check_status_registers();
       filter_memory();
       idle_overflows();
+      level_during_sweep();
     endtask
 
     // A burst of the given block of 64 sets and lane parity, whose sets two shadow records fill.
@@ -2119,8 +2204,9 @@
       logic [25:0] burst;
       logic [63:0] mask;
       logic [31:0] value;
-      cycle_budget = 30000;
+      cycle_budget = 45000;
       start();
+      expect_level("after reset", 0, 0, value);
       write_masks(8'h01, 8'h3E, 8'hC0);
       plan = new();
       // About 700 cells per partition, half of them hard
@@ -2215,6 +2301,9 @@
       watch_order = 0;
       check_round_robin();
       check_status_registers();
+
+      level_fill_drain();
+      level_at_edge();
     endtask
 
     // Two tags of opposite lane parity, eight columns each, give one cell in each of the 512 sets of lane 0.
@@ -2297,13 +2386,13 @@
     task test_regs();
       logic [31:0] value;
       int read_id, write_id;
-      logic [11:0] unmapped[8] = '{12'h024, 12'h028, 12'h02C, 12'h040, 12'h0FC, 12'h200, 12'h804, 12'hFFC};
+      logic [11:0] unmapped[8] = '{12'h028, 12'h02C, 12'h040, 12'h0A0, 12'h0FC, 12'h200, 12'h804, 12'hFFC};
       logic [11:0] writable[5] = '{ADDR_CMD, ADDR_EVENTS, ADDR_HARD_MASK, ADDR_RET_MASK, ADDR_DIST_MASK};
-      logic [11:0] readable[15] = '{ADDR_ID, ADDR_CMD, ADDR_STATUS, ADDR_EVENTS, ADDR_HARD_MASK, ADDR_RET_MASK,
-                                    ADDR_DIST_MASK, ADDR_SET_ID, ADDR_PARITY_COUNT, ADDR_OVERFLOW_COUNT, 12'h034,
-                                    12'h038, 12'h03C, ADDR_CLASS_COUNT, 12'h1FC};
+      logic [11:0] readable[16] = '{ADDR_ID, ADDR_CMD, ADDR_STATUS, ADDR_EVENTS, ADDR_HARD_MASK, ADDR_RET_MASK,
+                                    ADDR_DIST_MASK, ADDR_SET_ID, ADDR_PARITY_COUNT, ADDR_QUEUE_LEVEL,
+                                    ADDR_OVERFLOW_COUNT, 12'h034, 12'h038, 12'h03C, ADDR_CLASS_COUNT, 12'h1FC};
       logic [11:0] near;
-      cycle_budget = 14000;
+      cycle_budget = 28000;
       slow_responses = 1;
       power_up();
 
@@ -2331,11 +2420,12 @@
       check_register(ADDR_DIST_MASK, "DIST_MASK");
       check_register(ADDR_ID | 12'h1, "ID by an odd address");
 
-      // Read-only registers ignore writes
+      // Read-only registers answer writes with SLVERR and keep their values
       write_register(ADDR_ID, 32'h0);
       write_register(ADDR_STATUS, 32'hFFFF_FFFF);
       write_register(ADDR_SET_ID, 32'h0001_2345);
       write_register(ADDR_PARITY_COUNT, 32'h0000_FFFF);
+      write_register(ADDR_QUEUE_LEVEL, 32'h0201_0202);
       write_register(ADDR_OVERFLOW_COUNT + 12'h4, 32'h0000_0077);
       write_register(ADDR_CLASS_COUNT + 12'h20, 32'h0000_0011);
       check_status_registers();
@@ -2406,6 +2496,8 @@
       check_status_registers();
       foreach (readable[r])
         for (int k = 2; k < 12; k++) check_register(readable[r] ^ (12'h1 << k), $sformatf("register at 0x%03h", readable[r] ^ (12'h1 << k)));
+
+      readonly_writes();
     endtask
 
     task random_phase(int count, int density);
@@ -2473,6 +2565,524 @@
       end
     endtask
 
+    // QUEUE LEVEL AND READ-ONLY WRITES
+    function logic [11:0] bin_address(int part, int bank, int class_code);
+      return ADDR_CLASS_COUNT + 12'(4 * (4 * (4 * part + bank) + class_code));
+    endfunction
+
+    // Records that give exactly count cells of one partition and bank, in the queue that trial 0 or 1 selects
+    // under HARD_MASK 0x01.
+    function void offer_bank_cells(wfl_reference plan, int part, int bank, int queue, int count);
+      logic [25:0] burst;
+      logic [63:0] mask;
+      int left;
+      left = count;
+      while (left > 0) begin
+        burst = {2'(bank), random_burst() & 26'h0FF_FFFF};
+        mask = pick_positions(fitting_positions(plan, part, burst), left < 40 ? left : 40);
+        left -= count_ones(mask);
+        offer_planned(plan, make_record(2'(part), burst, 3'(queue), mask));
+      end
+    endfunction
+
+    // Takes count results from one port, one a cycle as they are offered, and leaves its ready low.
+    task take_results(int queue, int count);
+      int waited;
+      ready_mode[queue] = 4;
+      take_credit[queue] = count;
+      waited = 0;
+      while (take_credit[queue] > 0) begin
+        tick();
+        if (++waited > 4000) begin
+          fail($sformatf("%0d %s results not offered in 4,000 cycles", take_credit[queue], queue ? "hl" : "hf"));
+          finish_run();
+        end
+      end
+    endtask
+
+    task expect_level(string what, int unsigned hard, int unsigned log, output logic [31:0] value);
+      read_register(ADDR_QUEUE_LEVEL, value);
+      if (value !== level_word(hard, log))
+        fail($sformatf("QUEUE_LEVEL %s is 0x%08h, expected %0d hard and %0d log", what, value, hard, log));
+    endtask
+
+    // A read whose address transfers at the given cycle, which must be an AXI edge, on an idle read channel.
+    task read_at(logic [11:0] address, longint transfer, output logic [31:0] value);
+      int id;
+      if (transfer - READ_LATENCY <= cycle) fail($sformatf("read of 0x%03h planned for cycle %0d, too late", address, transfer));
+      while (cycle < transfer - READ_LATENCY - 1) tick();
+      id = start_read(address);
+      wait_access(id);
+      if (access_cycle[id] != transfer)
+        fail($sformatf("read of 0x%03h transferred at cycle %0d, planned for %0d", address, access_cycle[id], transfer));
+      value = access_data[id];
+    endtask
+
+    // A read at the next free AXI edge, with results taken at the given numbers of cycles before that edge (0 is
+    // the edge itself). Both ports stay in mode 4.
+    task planned_read(logic [11:0] address, int hard_before[$], int log_before[$], output logic [31:0] value);
+      longint offer_at, transfer;
+      int earliest;
+      earliest = 0;
+      foreach (hard_before[i]) if (hard_before[i] > earliest) earliest = hard_before[i];
+      foreach (log_before[i]) if (log_before[i] > earliest) earliest = log_before[i];
+      ready_mode[0] = 4;
+      ready_mode[1] = 4;
+      while (pins.axi_clk !== 1'b1) tick();
+      offer_at = cycle + 1;
+      while (offer_at + READ_LATENCY - earliest <= cycle) offer_at += 2;
+      transfer = offer_at + READ_LATENCY;
+      hard_before.rsort();
+      log_before.rsort();
+      foreach (hard_before[i]) take_at[0].push_back(transfer - hard_before[i]);
+      foreach (log_before[i]) take_at[1].push_back(transfer - log_before[i]);
+      read_at(address, transfer, value);
+      if (take_at[0].size() + take_at[1].size() != 0) fail("planned takes left after the read");
+    endtask
+
+    // Polls QUEUE_LEVEL until both queues read full.
+    task wait_levels_full(int limit = 6000);
+      logic [31:0] value;
+      longint begun;
+      begun = cycle;
+      do begin
+        read_register(ADDR_QUEUE_LEVEL, value);
+        if (cycle - begun > limit) begin
+          fail($sformatf("QUEUE_LEVEL 0x%08h, not both full, %0d cycles on", value, limit));
+          finish_run();
+        end
+      end while (value !== level_word(QUEUE_HOLD, QUEUE_HOLD));
+    endtask
+
+    // Empty, then both queues full with 514 results each and the sweep over, then one result at a time from each
+    // port, so that every bit of both fields is read at 0 and at 1. Starts with the tables and queues empty.
+    task level_fill_drain();
+      wfl_reference plan;
+      logic [31:0] value, ones, zeros;
+      expect_level("with both queues drained", 0, 0, value);
+      write_masks(8'h01, 8'h3E, 8'hC0);
+      plan = new();
+      offer_exact(plan, 0, QUEUE_HOLD);
+      offer_exact(plan, 1, QUEUE_HOLD);
+      settle();
+      expect_level("with records in the tables", 0, 0, value);
+      check_status_registers();
+
+      // Full
+      ready_mode[0] = 1;
+      ready_mode[1] = 1;
+      if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
+      command();
+      wait_sweep_done();
+      check_class_counts();
+      expect_level("full", QUEUE_HOLD, QUEUE_HOLD, value);
+      if (pins.hf_valid !== 1'b1 || pins.hl_valid !== 1'b1) fail("full queues offer no result");
+
+      // One at a time
+      ones = value;
+      zeros = ~value;
+      for (int q = 0; q < 2; q++)
+        for (int left = QUEUE_HOLD - 1; left >= 0; left--) begin
+          take_results(q, 1);
+          expect_level($sformatf("after a single take from %s", q ? "hl" : "hf"), q ? 0 : left, q ? left : QUEUE_HOLD, value);
+          ones |= value;
+          zeros |= ~value;
+        end
+      if ((ones & 32'h03FF_03FF) != 32'h03FF_03FF || (zeros & 32'h03FF_03FF) != 32'h03FF_03FF)
+        fail($sformatf("QUEUE_LEVEL bits seen at 1 0x%08h and at 0 0x%08h, not every bit of both fields", ones, ~zeros));
+      if (pins.hf_valid !== 1'b0 || pins.hl_valid !== 1'b0) fail("empty queues offer a result");
+      ready_mode[0] = 0;
+      ready_mode[1] = 0;
+      check_status_registers();
+    endtask
+
+    // Both ports stalled through a sweep that fits the queues, so the level may only rise, and never past the
+    // outstanding count. Once STATUS shows the sweep over, the next read must give every result. Starts with the
+    // tables and queues empty.
+    task level_during_sweep();
+      wfl_reference plan;
+      logic [31:0] value, status;
+      longint command_at, running_seen, over_seen;
+      int partial, hard, log;
+      hard = 400;
+      log = 450;
+      write_masks(8'h01, 8'h3E, 8'hC0);
+      plan = new();
+      offer_exact(plan, 0, hard);
+      offer_exact(plan, 1, log);
+      settle();
+      check_status_registers();
+      ready_mode[0] = 1;
+      ready_mode[1] = 1;
+      if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
+      command();
+      command_at = cycle;
+
+      // During the sweep
+      partial = 0;
+      running_seen = -1;
+      forever begin
+        read_register(ADDR_QUEUE_LEVEL, value);
+        if ((value[9:0] > 0 && value[9:0] < hard) || (value[25:16] > 0 && value[25:16] < log)) partial++;
+        read_register(ADDR_STATUS, status);
+        if (status[1]) running_seen = cycle;
+        else if (running_seen >= 0 && status[0] == 1'b0) break;
+        if (cycle - command_at > 10000) begin
+          fail("sweep still running 10,000 cycles after its command with both queues stalled");
+          finish_run();
+        end
+      end
+      over_seen = cycle;
+      expect_level("right after STATUS shows the sweep over", hard, log, value);
+      $display("STATUS read the sweep running at cycle %0d and over at %0d; QUEUE_LEVEL %0d hard and %0d log at %0d",
+               running_seen, over_seen, value[9:0], value[25:16], cycle);
+      if (partial < 5) fail($sformatf("only %0d reads during the sweep saw a partial level", partial));
+      else $display("%0d reads during the sweep saw a partial level", partial);
+      wait_sweep_done();
+      check_class_counts();
+
+      // One result at a time, then a few at once
+      for (int i = 0; i < 40; i++) begin
+        take_results(i % 2, 1);
+        if (i % 2) log--;
+        else hard--;
+        expect_level("after a single take", hard, log, value);
+      end
+      take_results(0, 17);
+      take_results(1, 33);
+      expect_level("after a run of takes", hard - 17, log - 33, value);
+      ready_mode[0] = 0;
+      ready_mode[1] = 0;
+      wait_results();
+      check_status_registers();
+    endtask
+
+    // A push, a pop and a read at one edge. Hard results come from partitions 0 and 1 alone and log results from
+    // partition 2 bank 0 alone, so each stalled queue refills only from its own results. A log take frees a slot,
+    // and the refill is pushed a fixed number of cycles later. That delay is found from CLASS_COUNT, which counts
+    // the push from the same edge as the level, and then used to line a push up with the read. Starts with the
+    // tables and queues empty.
+    task level_at_edge();
+      wfl_reference plan;
+      logic [31:0] value, count;
+      logic [11:0] bin;
+      int level_delay, count_delay, push_after;
+      int none[$];
+      write_masks(8'h01, 8'h3E, 8'hC0);
+      plan = new();
+      offer_bank_cells(plan, 0, 1, 0, 300);
+      offer_bank_cells(plan, 1, 2, 0, 300);
+      offer_bank_cells(plan, 2, 0, 1, 600);
+      settle();
+      check_status_registers();
+      ready_mode[0] = 1;
+      ready_mode[1] = 1;
+      if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
+      command();
+      wait_levels_full();
+      bin = bin_address(2, 0, 3);
+      read_register(bin, count);
+
+      // Refill delay, from the level and from the class count
+      level_delay = -1;
+      count_delay = -1;
+      for (int k = 1; k <= 8; k++) begin
+        planned_read(ADDR_QUEUE_LEVEL, none, '{k}, value);
+        if (value[9:0] != QUEUE_HOLD) fail($sformatf("hard level %0d with no hard take", value[9:0]));
+        if (value[25:16] == QUEUE_HOLD && level_delay < 0) level_delay = k;
+        else if (value[25:16] != (level_delay < 0 ? QUEUE_HOLD - 1 : QUEUE_HOLD))
+          fail($sformatf("log level %0d with a log take %0d cycles before the read", value[25:16], k));
+        $display("log take %0d cycles before the read: level %0d", k, value[25:16]);
+        wait_levels_full();
+        read_register(bin, count);
+        planned_read(bin, none, '{k}, value);
+        if (value == count + 1 && count_delay < 0) count_delay = k;
+        else if (value != (count_delay < 0 ? count : count + 1))
+          fail($sformatf("CLASS_COUNT 0x%03h %0d with a log take %0d cycles before the read, %0d before it", bin, value, k, count));
+        wait_levels_full();
+      end
+      $display("refill seen %0d cycles after the take in QUEUE_LEVEL and %0d in CLASS_COUNT", level_delay, count_delay);
+      if (level_delay < 2 || level_delay != count_delay)
+        fail($sformatf("refill seen %0d cycles after the take in QUEUE_LEVEL, %0d in CLASS_COUNT", level_delay, count_delay));
+      push_after = count_delay - 1;
+
+      // A log push and a hard pop at the read's edge
+      planned_read(ADDR_QUEUE_LEVEL, '{0}, '{push_after}, value);
+      if (value !== level_word(QUEUE_HOLD, QUEUE_HOLD - 1))
+        fail($sformatf("QUEUE_LEVEL 0x%08h with a log push and a hard pop at the read's edge, expected %0d hard and %0d log",
+                       value, QUEUE_HOLD, QUEUE_HOLD - 1));
+      wait_levels_full();
+
+      // A push and a pop in the log queue and a hard push at the read's edge
+      planned_read(ADDR_QUEUE_LEVEL, '{push_after}, '{push_after, 0}, value);
+      if (value !== level_word(QUEUE_HOLD - 1, QUEUE_HOLD - 1))
+        fail($sformatf("QUEUE_LEVEL 0x%08h with pushes to both queues and a log pop at the read's edge, expected %0d and %0d",
+                       value, QUEUE_HOLD - 1, QUEUE_HOLD - 1));
+      wait_levels_full();
+
+      ready_mode[0] = 0;
+      ready_mode[1] = 0;
+      wait_sweep_done();
+      check_class_counts();
+      wait_results();
+      check_status_registers();
+    endtask
+
+    // The level in the first cycles after SWEEP_RUNNING falls. One read a register every eight cycles is as close
+    // as the read channel allows, so identical sweeps are repeated with both ports stalled. Reads transfer at
+    // fixed cycles after the command, of STATUS in some repeats and of QUEUE_LEVEL in the others, and together
+    // they sample both registers at every AXI edge around the end of the sweep. The last results come from the
+    // last set of lane 1, so they are pushed just before the sweep ends. Starts with the tables and queues empty.
+    task level_at_sweep_end();
+      logic [95:0] records[$];
+      logic [31:0] key, value;
+      logic [31:0] status_at[longint], level_at[longint];
+      longint command_at, span, first_span, last_running, first_over, window_start, window_end, full_from;
+      int id, hard, log;
+      logic [11:0] address;
+      write_masks(8'h01, 8'h3E, 8'hC0);
+      for (int p = 0; p < PARTS; p++) begin
+        records.push_back(cell_record(p, set_cell(0, 0), 3'd0));
+        key = set_cell(SETS - 1, 1);
+        records.push_back(cell_record(p, key, 3'd0));
+        do value = set_cell(SETS - 1, 1);
+        while (value == key);
+        records.push_back(cell_record(p, value, 3'd1));
+      end
+      hard = 2 * PARTS;
+      log = PARTS;
+      first_span = -1;
+      last_running = -1;
+      first_over = -1;
+      window_start = 0;
+      window_end = 0;
+
+      for (int r = 0; r <= 8; r++) begin
+        foreach (records[i]) offer(records[i]);
+        settle(200);
+        if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
+        ticks(40);
+        ready_mode[0] = 1;
+        ready_mode[1] = 1;
+        while (pins.axi_clk !== 1'b1) tick();
+        timing_fall = -1;
+        timing_first = -1;
+        timing_last = -1;
+        timing_rise = -1;
+        timing_watch = 1;
+        id = start_write(ADDR_CMD, 32'h1);
+        wait_access(id);
+        command_at = access_cycle[id];
+
+        // Samples
+        if (r == 0) begin
+          forever begin
+            id = start_read(ADDR_STATUS);
+            wait_access(id);
+            status_at[access_cycle[id] - command_at] = access_data[id];
+            if (access_data[id][1]) last_running = access_cycle[id] - command_at;
+            else if (last_running >= 0) break;
+            if (cycle - command_at > 20000) begin
+              fail("sweep of a few cells still running 20,000 cycles after its command");
+              finish_run();
+            end
+          end
+          first_over = access_cycle[id] - command_at;
+          window_start = last_running - 24;
+          window_end = first_over + 24;
+        end else begin
+          address = (r % 2) ? ADDR_STATUS : ADDR_QUEUE_LEVEL;
+          for (longint t = window_start + 2 * ((r - 1) / 2); t <= window_end; t += 8) begin
+            read_at(address, command_at + t, value);
+            if (address == ADDR_STATUS) status_at[t] = value;
+            else level_at[t] = value;
+          end
+        end
+
+        wait_sweep_done();
+        while (timing_rise < 0) tick();
+        timing_watch = 0;
+        span = timing_rise - command_at;
+        if (first_span < 0) first_span = span;
+        else if (span != first_span) fail($sformatf("repeat %0d of the sweep took %0d cycles to in_ready, the first %0d", r, span, first_span));
+        expect_level("after the sweep", hard, log, value);
+        ready_mode[0] = 0;
+        ready_mode[1] = 0;
+        wait_results();
+      end
+
+      // Every level sampled from the first cycle with SWEEP_RUNNING at 0 holds every result
+      last_running = -1;
+      first_over = -1;
+      foreach (status_at[t]) if (status_at[t][1] && t > last_running) last_running = t;
+      foreach (status_at[t]) if (!status_at[t][1] && t > last_running && (first_over < 0 || t < first_over)) first_over = t;
+      if (first_over - last_running != 2)
+        fail($sformatf("STATUS sampled at cycles %0d and %0d around the end of the sweep, not at adjacent AXI edges",
+                       last_running, first_over));
+      if (!level_at.exists(first_over)) fail($sformatf("no QUEUE_LEVEL sample at cycle %0d", first_over));
+      full_from = window_end + 1;
+      foreach (level_at[t]) begin
+        if (t >= first_over && level_at[t] !== level_word(hard, log))
+          fail($sformatf("QUEUE_LEVEL 0x%08h at cycle %0d after the command, where SWEEP_RUNNING is 0", level_at[t], t));
+        if (level_at[t] === level_word(hard, log) && t < full_from) full_from = t;
+      end
+      $display("SWEEP_RUNNING last 1 at cycle %0d and first 0 at %0d after the command; every result counted from %0d",
+               last_running, first_over, full_from);
+      check_status_registers();
+    endtask
+
+    // Core reset alone, then AXI reset alone, each while results drain and records flow. From the first cycle after
+    // each release the bench offers a read of QUEUE_LEVEL and a write to a read-only register. Starts with the
+    // tables and queues empty.
+    task level_across_resets();
+      wfl_reference plan;
+      logic [31:0] value;
+      int read_id, write_id;
+      string which;
+      plan_load();
+      for (int round = 0; round < 2; round++) begin
+        if (round == 0) which = "core";
+        else which = "AXI";
+        write_masks(8'h01, 8'h3E, 8'hC0);
+        plan = new();
+        offer_exact(plan, 0, 300);
+        offer_exact(plan, 1, 300);
+        settle();
+        ready_mode[0] = 1;
+        ready_mode[1] = 1;
+        if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
+        command();
+        wait_sweep_done();
+        expect_level("before the traffic", 300, 300, value);
+        for (int q = 0; q < 2; q++) begin
+          ready_mode[q] = 2;
+          ready_percent[q] = 30;
+          ready_longest[q] = 12;
+        end
+        offer_load(600);
+        ticks(150);
+        if (model.outstanding(0) == 0 || model.outstanding(1) == 0) fail("a queue ran empty before the reset");
+        if (offers.size() == 0) fail("records ran out before the reset");
+        if (round == 0) begin
+          want_rst_n = 0;
+          ticks(6);
+          want_rst_n = 1;
+        end else begin
+          want_axi_rst_n = 0;
+          ticks(40);
+          want_axi_rst_n = 1;
+        end
+
+        // First cycle after release
+        read_id = start_read(ADDR_QUEUE_LEVEL);
+        write_id = start_write(round ? ADDR_SET_ID : ADDR_QUEUE_LEVEL, 32'hFFFF_FFFF);
+        wait_access(read_id);
+        wait_access(write_id);
+        check_first_transfer(read_id, round ? axi_release_edge : core_release_edge,
+                             $sformatf("read of QUEUE_LEVEL after the %s reset", which));
+        check_first_transfer(write_id, round ? axi_release_edge : core_release_edge,
+                             $sformatf("read-only write after the %s reset", which));
+        if (!access_level_exact[read_id]) fail("QUEUE_LEVEL after the reset checked against the bound only");
+        if (round == 0 && access_data[read_id] !== 32'h0)
+          fail($sformatf("QUEUE_LEVEL 0x%08h in the first cycle after the core reset", access_data[read_id]));
+        if (round == 1 && access_data[read_id][9:0] == 0 && access_data[read_id][25:16] == 0)
+          fail("both queues read empty after an AXI reset alone");
+        if (access_response[write_id] !== RESP_SLVERR) fail("read-only write after the reset not answered SLVERR");
+        $display("QUEUE_LEVEL 0x%08h after the %s reset", access_data[read_id], which);
+        if (round == 0) wait_clear();
+        check_status_registers();
+
+        // The records of the traffic make a set of their own
+        ready_mode[0] = 0;
+        ready_mode[1] = 0;
+        settle();
+        wait_results();
+        check_status_registers();
+        sweep();
+        check_status_registers();
+      end
+    endtask
+
+    // Writes with all, some and no strobes to every read-only register get SLVERR and change nothing. CMD, EVENTS
+    // and the masks take an empty write with OKAY, and unmapped addresses keep answering SLVERR with data 0.
+    task readonly_writes();
+      logic [11:0] fixed[9] = '{ADDR_ID, ADDR_STATUS, ADDR_SET_ID, ADDR_PARITY_COUNT, ADDR_QUEUE_LEVEL,
+                                ADDR_OVERFLOW_COUNT, 12'h034, 12'h038, 12'h03C};
+      logic [11:0] unmapped[8] = '{12'h028, 12'h02C, 12'h040, 12'h0A0, 12'h0FC, 12'h200, 12'h804, 12'hFFC};
+      logic [3:0] strobes[5] = '{4'hF, 4'h1, 4'h6, 4'h8, 4'h0};
+      logic [31:0] data[3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5};
+      logic [11:0] targets[$];
+      logic [25:0] burst;
+      logic [31:0] value;
+      int write_id;
+
+      // Counts, events, masks and both levels away from their reset values
+      write_masks(8'h01, 8'h0E, 8'hF0);
+      for (int i = 0; i < 4; i++) offer(make_record(2'(i), random_burst(), 3'd2, 64'h30, 1));
+      overflow_burst(1, 3, 2);
+      for (int i = 0; i < 60; i++) begin
+        burst = random_burst();
+        offer(make_record(2'(i), burst, 3'(i % 2), even_mask(burst)));
+      end
+      settle();
+      ready_mode[0] = 1;
+      ready_mode[1] = 1;
+      if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
+      command();
+      wait_sweep_done();
+      for (int i = 0; i < 3; i++) offer(make_record(2'(i), random_burst(), 3'd2, 64'h30, 1));
+      overflow_burst(3, 2, 2);
+      settle();
+      write_masks(8'h81, 8'h1C, 8'hE0);
+      check_status_registers();
+      check_class_counts();
+      read_register(ADDR_QUEUE_LEVEL, value);
+      if (value[9:0] == 0 || value[25:16] == 0) fail($sformatf("QUEUE_LEVEL 0x%08h before the writes, a queue empty", value));
+
+      // Read-only writes
+      foreach (fixed[i]) targets.push_back(fixed[i]);
+      for (int i = 0; i < 64; i++) targets.push_back(ADDR_CLASS_COUNT + 12'(4 * i));
+      foreach (targets[t])
+        foreach (strobes[k]) begin
+          write_id = start_write(targets[t] | 12'(k % 4), data[(t + k) % 3], strobes[k]);
+          wait_access(write_id);
+          if (access_response[write_id] !== RESP_SLVERR)
+            fail($sformatf("write of 0x%03h with strobes %b answered %b", targets[t], strobes[k], access_response[write_id]));
+        end
+      check_status_registers();
+      check_class_counts();
+      check_register(ADDR_ID, "ID");
+
+      // Writable registers with no strobe, and CMD
+      foreach (strobes[k]) write_register(ADDR_CMD, 32'h0, strobes[k]);
+      write_register(ADDR_CMD, 32'hFFFF_FFFF, 4'h0);
+      write_register(ADDR_CMD, 32'hFFFF_FFFF, 4'hE);
+      write_register(ADDR_EVENTS, 32'hFFFF_FFFF, 4'h0);
+      write_register(ADDR_HARD_MASK, 32'hFFFF_FFFF, 4'h0);
+      write_register(ADDR_RET_MASK, 32'h0000_0000, 4'h0);
+      write_register(ADDR_DIST_MASK, 32'h0000_0055, 4'h0);
+      ticks(20);
+      check_register(ADDR_CMD, "CMD");
+      check_status_registers();
+      check_class_counts();
+
+      // Unmapped addresses
+      foreach (unmapped[u])
+        foreach (strobes[k]) begin
+          write_register(unmapped[u] | 12'(k % 4), data[(u + k) % 3], strobes[k]);
+          check_register(unmapped[u] | 12'(k % 4), $sformatf("unmapped 0x%03h", unmapped[u]));
+        end
+      ticks(20);
+      check_status_registers();
+      check_class_counts();
+      check_register(ADDR_ID, "ID");
+
+      ready_mode[0] = 0;
+      ready_mode[1] = 0;
+      wait_results();
+      check_status_registers();
+    endtask
+
     // MAIN
     function new(virtual wfl_pins pins);
       this.pins = pins;
@@ -2510,10 +3120,10 @@
       finish_run();
     endtask
 
-    // Time limit, in case the cycle loop itself stops
+    // Time limit, in case the cycle loop itself stops. It lies above every test's cycle budget.
     task watchdog();
-      #(5.0e5);
-      fail("watchdog: 0.5 ms of simulated time");
+      #(1.0e6);
+      fail("watchdog: 1 ms of simulated time");
       finish_run();
     endtask
 
diff -ruN a/model/wfl_model.sv b/model/wfl_model.sv
--- a/model/wfl_model.sv
+++ b/model/wfl_model.sv
@@ -20,12 +20,15 @@
   localparam logic [11:0] ADDR_DIST_MASK = 12'h018;
   localparam logic [11:0] ADDR_SET_ID = 12'h01C;
   localparam logic [11:0] ADDR_PARITY_COUNT = 12'h020;
+  localparam logic [11:0] ADDR_QUEUE_LEVEL = 12'h024;
   localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h030;
   localparam logic [11:0] ADDR_CLASS_COUNT = 12'h100;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
+  localparam int QUEUE_HOLD = 514;          // results a stalled queue holds, its read pipeline and output stage included
+
   // KEY AND HASHES
   function automatic logic [8:0] tag_fold(input logic [22:0] tag);
     return tag[8:0] ^ tag[17:9] ^ {4'b0, tag[22:18]};
@@ -113,12 +116,23 @@
   function automatic bit mapped(input logic [11:0] address);
     logic [11:0] word;
     word = {address[11:2], 2'b00};
-    if (word <= ADDR_PARITY_COUNT) return 1;
+    if (word <= ADDR_QUEUE_LEVEL) return 1;
     if (word >= ADDR_OVERFLOW_COUNT && word <= 12'h03C) return 1;
     if (word >= ADDR_CLASS_COUNT && word <= 12'h1FC) return 1;
     return 0;
   endfunction
 
+  // Every other mapped register is read-only, and a write to it gets SLVERR.
+  function automatic bit writable(input logic [11:0] address);
+    logic [11:0] word;
+    word = {address[11:2], 2'b00};
+    return word inside {ADDR_CMD, ADDR_EVENTS, ADDR_HARD_MASK, ADDR_RET_MASK, ADDR_DIST_MASK};
+  endfunction
+
+  function automatic logic [31:0] level_word(input int unsigned hard, input int unsigned log);
+    return {6'd0, 10'(log), 6'd0, 10'(hard)};
+  endfunction
+
   // REFERENCE MODEL
   class wfl_reference;
 
@@ -289,8 +303,8 @@
       bit accepted;
       word = {address[11:2], 2'b00};
       accepted = 0;
-      response = mapped(address) ? RESP_OKAY : RESP_SLVERR;
-      if (strobe[0]) begin
+      response = writable(address) ? RESP_OKAY : RESP_SLVERR;
+      if (strobe[0] && writable(address)) begin
         case (word)
           ADDR_CMD: if (data[0]) accepted = command();
           ADDR_EVENTS: clear_events(data[7:0]);
@@ -373,6 +387,33 @@
       return total;
     endfunction
 
+    // QUEUE LEVEL
+    // Outside a sweep every result due on a port waits in its queue. During a sweep the level lies between 0
+    // and the outstanding count, and never above the queue's room.
+    function bit level_exact();
+      return !sweep_active;
+    endfunction
+
+    function int unsigned queue_level(int queue);
+      return outstanding(queue);
+    endfunction
+
+    // Results of the accepted sweep for one queue, from the table as it stands and the shadow masks.
+    function int unsigned sweep_due(int queue);
+      int unsigned total;
+      logic [1:0] class_code;
+      total = 0;
+      for (int p = 0; p < PARTS; p++)
+        for (int l = 0; l < LANES; l++)
+          for (int s = 0; s < SETS; s++)
+            for (int w = 0; w < 2; w++)
+              if (way_valid[p][l][s][w]) begin
+                class_code = classify(way_history[p][l][s][w], shadow_hard, shadow_ret, shadow_dist);
+                if ((class_code != 2'd0) == queue[0]) total++;
+              end
+      return total;
+    endfunction
+
     // Takes one result off a port and says what was wrong with it, or "" when it was due.
     function string take_result(int queue, logic [63:0] word);
       int part;
@@ -404,6 +445,7 @@
         ADDR_DIST_MASK: return {24'h0, dist_mask};
         ADDR_SET_ID: return set_counter & 32'h000F_FFFF;
         ADDR_PARITY_COUNT: return parity_count;
+        ADDR_QUEUE_LEVEL: return level_word(queue_level(0), queue_level(1));
         ADDR_OVERFLOW_COUNT: return overflow_count[0];
         12'h034: return overflow_count[1];
         12'h038: return overflow_count[2];
