`timescale 1ns/1ps

module xprop_part;

  localparam realtime CORE_PERIOD = 7.8125ns;
  localparam int RESET_CYCLES = 16;
  localparam int CLEAR_CYCLES = 512;
  localparam int WAIT_LIMIT = 3000;

  // PINS
  // Power comes up with the reset unknown. Record data stays unknown while rec_valid is low. Inputs change at
  // the falling edge of clk and hold until the next one.
  logic        clk = 1'b0;
  logic        rst_n;
  logic        clk_en = 1'b1;
  logic        rec_valid = 1'b0;
  logic [95:0] rec_data = 'x;
  logic        hard_ready = 1'b1;
  logic        log_ready = 1'b1;
  logic        cfg_sweep = 1'b0;

  logic        rec_ready;
  logic        hard_valid;
  logic [63:0] hard_data;
  logic        log_valid;
  logic [63:0] log_data;
  logic        sts_busy;
  logic        sts_sweep;
  logic [1:0]  sts_overflow;
  logic [3:0]  scan_out;

  always #(CORE_PERIOD / 2) clk = ~clk;

  wfl_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_en        (clk_en),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .hard_valid    (hard_valid),
    .hard_data     (hard_data),
    .hard_ready    (hard_ready),
    .log_valid     (log_valid),
    .log_data      (log_data),
    .log_ready     (log_ready),
    .part_id       (2'd0),
    .cfg_hard_mask (8'h01),
    .cfg_ret_mask  (8'h3E),
    .cfg_dist_mask (8'hC0),
    .cfg_set_id    (20'd5),
    .cfg_sweep     (cfg_sweep),
    .sts_busy      (sts_busy),
    .sts_sweep     (sts_sweep),
    .sts_overflow  (sts_overflow),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // CHECKS
  bit checking;
  int unknown [string];
  int samples;
  int failures;
  int cycle;
  int release_cycle = -1;
  int records_taken;
  int results_taken;
  int drops_counted;                      // as a dock counts them, in cycles with clk_en high

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) $display("xprop: %s unknown at %t", name, $realtime);
      unknown[name]++;
    end
  endtask

  // Each kind of failure is reported at its first time only.
  int reported [string];

  function automatic void fail(string why);
    failures++;
    if (!reported.exists(why)) $error("xprop: %s at %t", why, $realtime);
    reported[why]++;
  endfunction

  // The outputs and the inputs are sampled just after the falling edge, for the rising edge that follows.
  always @(negedge clk) begin
    #1ps;
    cycle++;
    if (checking) begin
      samples++;
      expect_known("rec_ready", rec_ready);
      expect_known("hard_valid", hard_valid);
      expect_known("log_valid", log_valid);
      expect_known("sts_busy", sts_busy);
      expect_known("sts_sweep", sts_sweep);
      expect_known("sts_overflow", sts_overflow);
      if (hard_valid === 1'b1) expect_known("hard_data", hard_data);
      if (log_valid === 1'b1) expect_known("log_data", log_data);

      // No transfer in reset or in the clear after it
      if (rst_n === 1'b0 && {rec_ready, hard_valid, log_valid} !== 3'b000)
        fail($sformatf("rec_ready %b hard_valid %b log_valid %b in reset", rec_ready, hard_valid, log_valid));
      if (rst_n === 1'b0 && (sts_busy !== 1'b1 || sts_sweep !== 1'b0))
        fail($sformatf("sts_busy %b sts_sweep %b in reset", sts_busy, sts_sweep));
      if (release_cycle >= 0 && cycle - release_cycle <= CLEAR_CYCLES && rec_ready === 1'b1)
        fail($sformatf("rec_ready high %0d cycles after reset, in the clear", cycle - release_cycle));
      if (sts_sweep === 1'b1 && rec_ready === 1'b1) fail("rec_ready high in a sweep");
    end
  end

  // Transfers, from the values just before the rising edge
  bit record_taken;

  always @(posedge clk) begin
    record_taken = 1'b0;
    if (rst_n !== 1'b1 && rec_valid && rec_ready !== 1'b0) fail("record offered and rec_ready not low in reset");
    if (rst_n === 1'b1 && clk_en) begin
      record_taken = rec_valid && rec_ready === 1'b1;
      if (record_taken) records_taken++;
      if (hard_valid === 1'b1 && hard_ready) results_taken++;
      if (log_valid === 1'b1 && log_ready) results_taken++;
      if (!$isunknown(sts_overflow)) drops_counted += int'(sts_overflow);
    end
  end

  // STIMULUS
  logic [31:0] random_state = 32'h1D2C_3B4A;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // A record of one cell: {bank, row, burst_col} is key[31:6] and the mask bit is key[5:0].
  function automatic logic [95:0] cell_record(logic [31:0] key, logic [2:0] trial);
    return {3'b000, key[31:6], trial, 64'h1 << key[5:0]};
  endfunction

  // Three cells of one set and lane: the tags differ in bits 1 and 10 (row bits 1 and 10 of the key), which
  // leaves the fold, the index and the lane as they are. The third cell overflows.
  logic [95:0] offers[$];

  function automatic void offer_overflow();
    logic [31:0] key;
    key = random32();
    for (int i = 0; i < 3; i++) offers.push_back(cell_record(key ^ (32'(i) << 10) ^ (32'(i) << 19), 3'(i)));
  endfunction

  // The same with two cells a record, one in each lane, so that both lanes drop in one cycle.
  function automatic void offer_double_overflow();
    logic [31:0] key, moved;
    key = random32();
    for (int i = 0; i < 3; i++) begin
      moved = key ^ (32'(i) << 10) ^ (32'(i) << 19);
      offers.push_back({3'b000, moved[31:6], 3'(i), 64'h3});
    end
  endfunction

  function automatic void offer_records(int count);
    logic [95:0] record;
    for (int i = 0; i < count; i++) begin
      record = {3'b000, 26'(random32()), 3'(random32()), 64'h0};
      repeat (1 + random32() % 4) record[random32() % 64] = 1'b1;
      offers.push_back(record);
      if (i % 16 == 15) offer_overflow();
    end
  endfunction

  // The source holds a record until it is taken, through a reset too.
  always @(negedge clk) begin
    if (record_taken) begin
      record_taken = 1'b0;
      rec_valid = 1'b0;
      rec_data = 'x;
    end
    if (!rec_valid && offers.size() > 0) begin
      rec_valid = 1'b1;
      rec_data = offers.pop_front();
    end
    hard_ready = random32() % 3 != 0;
    log_ready = random32() % 3 != 0;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_ready(string step);
    int waited = 0;
    while (rec_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("rec_ready still low %0d cycles after %s", WAIT_LIMIT, step));
        return;
      end
    end
  endtask

  task automatic wait_idle(string step);
    int quiet = 0, waited = 0;
    while (quiet < 8) begin
      @(negedge clk);
      quiet = (sts_busy === 1'b0 && !rec_valid) ? quiet + 1 : 0;
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("sts_busy still high %0d cycles after %s", WAIT_LIMIT, step));
        return;
      end
    end
  endtask

  // A reset in mid-traffic, with a record held on the port from its first cycle on
  task automatic reset_in_traffic(string step);
    int taken;
    @(negedge clk);
    #(CORE_PERIOD / 8);
    rst_n = 1'b0;
    wait_cycles(5);
    if (offers.size() == 0) offer_records(1);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle + 1;
    taken = records_taken;
    @(negedge clk);
    #2ps;
    if (!rec_valid) fail($sformatf("no record offered in the first cycle after the reset %s", step));
    wait_until_ready($sformatf("the reset %s", step));
    if (cycle - release_cycle < CLEAR_CYCLES)
      fail($sformatf("rec_ready high %0d cycles after the reset %s", cycle - release_cycle, step));
    wait_cycles(2);
    if (records_taken == taken) fail($sformatf("the record offered after the reset %s was not taken", step));
    $display("xprop: reset %s, rec_ready back %0d cycles after release", step, cycle - release_cycle);
  endtask

  // WATCHDOG
  // A fault can leave a wait below without an end, and the run must then fail well inside the check's time-out.
  initial begin
    #(40000 * CORE_PERIOD);
    $error("xprop: watchdog, still running after 40000 cycles");
    $finish;
  end

  // RESET
  initial begin
    int taken;
    $timeformat(-9, 3, " ns", 0);

    // A run that starts from known registers proves nothing, so the outputs must be unknown here.
    #0.5ns;
    if (!$isunknown({rec_ready, hard_valid, log_valid, sts_busy, sts_sweep, sts_overflow})) begin
      $error("xprop: outputs known before reset, the run is not four-state");
      failures++;
    end

    // Power-up reset with idle inputs
    #0.5ns;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle + 1;
    wait_until_ready("power-up");

    // Reset while records stream in, with updates in the lanes and overflow pulses
    offer_records(400);
    wait_cycles(150);
    reset_in_traffic("in record traffic");
    offers.delete();

    // Reset in a sweep, with results on both ports and a record waiting at the port
    offer_records(300);
    wait_cycles(10);
    while (offers.size() > 0) @(negedge clk);
    wait_idle("the records");
    cfg_sweep <= 1'b1;
    @(negedge clk);
    cfg_sweep <= 1'b0;
    taken = results_taken;
    while (results_taken < taken + 40) @(negedge clk);
    offer_records(4);
    reset_in_traffic("in a sweep");
    if (results_taken < taken + 40) fail("no results before the reset in the sweep");

    // Overflows as the last updates, then the clock gated while the partition is idle
    offers.delete();
    for (int i = 0; i < 4; i++) begin
      offer_overflow();
      while (offers.size() > 0) @(negedge clk);
      wait_idle("the overflows");
      clk_en <= 1'b0;
      wait_cycles(40);
      clk_en <= 1'b1;
      wait_cycles(4);
    end
    if (gating::gated_edges == 0) fail("the root gate never held back a clock edge");

    // A count held through a gated clock. The clock stops in the cycle after each drop, so the count must wait
    // on sts_overflow and be seen in exactly one cycle with clk_en high once the clock runs again.
    taken = drops_counted;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] held;
      int waited = 0;
      if (i % 2) offer_double_overflow();
      else offer_overflow();
      do begin
        @(negedge clk);
        #2ps;
        if (++waited > WAIT_LIMIT) begin
          fail("no drop from an overflow record");
          break;
        end
      end while (sts_overflow !== 2'd1 + 2'(i % 2));
      clk_en = 1'b0;
      held = sts_overflow;
      wait_cycles(30);
      if (sts_overflow !== held) fail($sformatf("sts_overflow went from %0d to %0d with the clock gated", held, sts_overflow));
      clk_en = 1'b1;
      wait_idle("a count held through a gated clock");
    end
    if (drops_counted - taken != 6)
      fail($sformatf("%0d drops counted for 6 held through a gated clock", drops_counted - taken));

    // A repeat in the port at a sweep command. The long record holds the expander for 32 cycles and the one
    // behind it holds the filter's output, so the repeat reaches the filter well into the drain. The filter
    // must keep its memory until the drain is over and drop the repeat, or its cell overflows a second time.
    cfg_sweep <= 1'b1;
    @(negedge clk);
    cfg_sweep <= 1'b0;
    wait_idle("the sweep that empties the tables");
    taken = drops_counted;
    offers.delete();
    offer_overflow();
    offers.push_back({3'b000, 26'(random32()), 3'd0, {64{1'b1}}});
    offers.push_back(cell_record(random32(), 3'd0));
    offers.push_back(offers[2]);
    while (offers.size() > 0 || rec_valid) @(negedge clk);
    cfg_sweep <= 1'b1;
    @(negedge clk);
    cfg_sweep <= 1'b0;
    wait_idle("a repeat held at a sweep command");
    if (drops_counted - taken != 1)
      fail($sformatf("%0d drops counted for one overflow and its repeat held at a sweep command", drops_counted - taken));

    foreach (unknown[name]) $display("xprop: %s unknown in %0d of %0d samples", name, unknown[name], samples);
    if (unknown.num() != 0) begin
      $error("xprop: wfl_part has %0d unknown outputs after reset", unknown.num());
      failures++;
    end
    $display("xprop: %0d records and %0d results taken, %0d rising edges gated", records_taken, results_taken,
             gating::gated_edges);
    if (failures == 0 && gating::failures == 0 && samples > 0) begin
      $display("xprop: PASS, wfl_part outputs known in all %0d samples after reset", samples);
    end
    $finish;
  end

endmodule
