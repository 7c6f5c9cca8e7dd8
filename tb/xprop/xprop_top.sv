`timescale 1ns/1ps

module xprop_top;

  localparam realtime CORE_PERIOD = 7.8125ns;
  localparam int RESET_CYCLES = 16;
  localparam int CLEAR_CYCLES = 512;
  localparam int WAIT_LIMIT = 4000;

  // Reset edges, each the Nth axi_clk edge that samples the pin's new level
  localparam int CORE_LAST_TRANSFER = 3;   // after rst_n falls; the core domain resets just after it
  localparam int CORE_RELEASE = 4;         // after rst_n rises; the core domain leaves reset a core cycle later
  localparam int CORE_FIRST_TRANSFER = 5;  // after rst_n rises
  localparam int AXI_LAST_TRANSFER = 2;    // after axi_rst_n falls; the AXI domain resets just after it
  localparam int AXI_RELEASE = 3;          // after axi_rst_n rises; the AXI domain leaves reset just after it
  localparam int AXI_FIRST_TRANSFER = 6;   // after axi_rst_n rises

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CMD = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_HARD_MASK = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h5746_4C01;

  // PINS
  // Power comes up with the resets unknown. Data inputs stay unknown while their valid is low. Inputs change
  // at the falling edge of clk, the AXI inputs only at one that falls in the high phase of axi_clk. The AXI
  // valids are low while axi_rst_n is low, as a master's must be.
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n;
  logic        axi_rst_n;
  logic        in_valid = 1'b0;
  logic [95:0] in_data = 'x;
  logic        hf_ready = 1'b1;
  logic        hl_ready = 1'b1;
  logic [11:0] s_axi_awaddr = 'x;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0]  s_axi_wstrb = 'x;
  logic        s_axi_wvalid = 1'b0;
  logic [11:0] s_axi_araddr = 'x;
  logic        s_axi_arvalid = 1'b0;

  logic        in_ready;
  logic        hf_valid;
  logic [63:0] hf_data;
  logic        hl_valid;
  logic [63:0] hl_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [19:0] scan_out;

  // axi_clk rises on every second rising edge of clk.
  always begin
    #(CORE_PERIOD / 2) clk = 1'b1;
    axi_clk = ~axi_clk;
    #(CORE_PERIOD / 2) clk = 1'b0;
  end

  wfl_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .hf_valid      (hf_valid),
    .hf_data       (hf_data),
    .hf_ready      (hf_ready),
    .hl_valid      (hl_valid),
    .hl_data       (hl_data),
    .hl_ready      (hl_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // CHECKS
  bit checking;
  int unknown [string];
  int samples;
  int failures;
  int cycle;
  int axi_edge;
  int core_release_cycle = -1;

  // axi_edge when each pin last fell and rose, the rise -1 while the pin is low
  int core_fall = 0;
  int core_rise = -1;
  int axi_fall = 0;
  int axi_rise = -1;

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

  bit record_taken;
  bit write_taken;
  bit read_taken;
  int records_taken;
  int results_taken;
  int writes_taken;
  int reads_taken;
  int write_edge;
  int read_edge;
  bit axi_low_before;                       // axi_rst_n low at the last axi_clk edge
  int response_edges;

  // STATE OF THE DOMAINS
  // Each reset acts just after an axi_clk edge, or for the core release just after the clk edge between two,
  // so the state read at a falling edge of clk holds until the next rising edge of either clock.
  bit core_reset;
  bit axi_reset;

  function automatic bit core_in_reset();
    if (axi_edge < core_fall + CORE_LAST_TRANSFER) return 1'b0;
    return core_rise < 0 || axi_edge < core_rise + CORE_RELEASE
        || (axi_edge == core_rise + CORE_RELEASE && axi_clk);
  endfunction

  function automatic bit axi_domain_in_reset();
    return axi_edge >= axi_fall + AXI_LAST_TRANSFER && (axi_rise < 0 || axi_edge < axi_rise + AXI_RELEASE);
  endfunction

  // The reset that keeps every AXI channel from a transfer at edge `number`, named by that edge's count after
  // the pin, or "" when none does
  function automatic string stopped_at(int number);
    if (number > core_fall + CORE_LAST_TRANSFER && (core_rise < 0 || number < core_rise + CORE_FIRST_TRANSFER))
      return core_rise < 0 ? $sformatf("edge %0d after rst_n fell", number - core_fall)
                           : $sformatf("edge %0d after rst_n rose", number - core_rise);
    if (number > axi_fall + AXI_LAST_TRANSFER && (axi_rise < 0 || number < axi_rise + AXI_FIRST_TRANSFER))
      return axi_rise < 0 ? $sformatf("edge %0d after axi_rst_n fell", number - axi_fall)
                          : $sformatf("edge %0d after axi_rst_n rose", number - axi_rise);
    return "";
  endfunction

  always @(negedge clk) begin
    string stopped;
    cycle++;
    if (core_reset && !core_in_reset()) core_release_cycle = cycle;
    core_reset = core_in_reset();
    axi_reset = axi_domain_in_reset();
    stopped = stopped_at(axi_edge + 1);
    if (checking) begin
      samples++;
      expect_known("in_ready", in_ready);
      expect_known("hf_valid", hf_valid);
      expect_known("hl_valid", hl_valid);
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_bresp", s_axi_bresp);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      expect_known("s_axi_rresp", s_axi_rresp);
      if (hf_valid === 1'b1) expect_known("hf_data", hf_data);
      if (hl_valid === 1'b1) expect_known("hl_data", hl_data);
      if (s_axi_rvalid === 1'b1) expect_known("s_axi_rdata", s_axi_rdata);

      // Nothing offered or taken by a domain in reset
      if (core_reset && {in_ready, hf_valid, hl_valid} !== 3'b000)
        fail($sformatf("in_ready %b hf_valid %b hl_valid %b in core reset", in_ready, hf_valid, hl_valid));
      if (axi_reset && {s_axi_bvalid, s_axi_rvalid} !== 2'b00)
        fail($sformatf("bvalid %b rvalid %b in AXI reset", s_axi_bvalid, s_axi_rvalid));
      if (stopped != "" && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
        fail($sformatf("AXI channel ready in reset, for %s", stopped));
      if (core_release_cycle >= 0 && cycle - core_release_cycle <= CLEAR_CYCLES && in_ready === 1'b1)
        fail($sformatf("in_ready high %0d cycles after core reset, in the clear", cycle - core_release_cycle));

      // Every transfer answered, unless the AXI reset abandons it
      if (axi_clk && !axi_reset && write_edge == axi_edge && s_axi_bvalid !== 1'b1)
        fail("no bvalid after a write transfer");
      if (axi_clk && !axi_reset && read_edge == axi_edge && s_axi_rvalid !== 1'b1)
        fail("no rvalid after a read transfer");
    end
  end

  // TRANSFERS
  // Taken from the values just before the rising edge.
  always @(posedge clk) begin
    record_taken = 1'b0;
    if (core_reset && in_valid && in_ready !== 1'b0) fail("record offered and in_ready not low in core reset");
    if (!core_reset) begin
      record_taken = in_valid && in_ready === 1'b1;
      if (record_taken) records_taken++;
      if (hf_valid === 1'b1 && hf_ready) results_taken++;
      if (hl_valid === 1'b1 && hl_ready) results_taken++;
    end
  end

  always @(posedge axi_clk) begin
    string stopped;
    write_taken = s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
    read_taken = s_axi_arvalid && s_axi_arready === 1'b1;
    stopped = stopped_at(axi_edge + 1);
    if ((write_taken || read_taken) && stopped != "") fail($sformatf("AXI transfer at %s", stopped));

    // No response from the first edge with axi_rst_n low, power-up included, to the first edge after its rise
    if (axi_rst_n === 1'b0 || axi_low_before) begin
      response_edges++;
      if ({s_axi_bvalid, s_axi_rvalid} !== 2'b00)
        fail($sformatf("bvalid %b rvalid %b at edge %0d after axi_rst_n %s", s_axi_bvalid, s_axi_rvalid,
                       axi_rst_n === 1'b0 ? axi_edge + 1 - axi_fall : axi_edge + 1 - axi_rise,
                       axi_rst_n === 1'b0 ? "fell" : "rose"));
    end
    axi_low_before = axi_rst_n === 1'b0;
    axi_edge++;
    if (write_taken) begin
      writes_taken++;
      write_edge = axi_edge;
    end
    if (read_taken) begin
      reads_taken++;
      read_edge = axi_edge;
    end
  end

  // SET IDS
  // Results are read here only in the step that loads the sweep counter.
  bit          set_id_due;
  logic [19:0] set_id_expected;
  int          set_id_results [2];          // hard, log

  always @(posedge clk) begin
    if (set_id_due && !core_reset) begin
      if (hf_valid === 1'b1 && hf_ready) begin
        set_id_results[0]++;
        if (hf_data[63:44] !== set_id_expected)
          fail($sformatf("hf_data set_id 0x%h, expected 0x%h", hf_data[63:44], set_id_expected));
      end
      if (hl_valid === 1'b1 && hl_ready) begin
        set_id_results[1]++;
        if (hl_data[63:44] !== set_id_expected)
          fail($sformatf("hl_data set_id 0x%h, expected 0x%h", hl_data[63:44], set_id_expected));
      end
    end
  end

  // STIMULUS
  logic [31:0] random_state = 32'h6A09_E667;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Records of one to four cells with even parity, in every bank group
  logic [95:0] offers[$];

  function automatic void offer(logic [94:0] record);
    offers.push_back({^record, record});
  endfunction

  // Three cells of one set and lane: the tags differ in bits 1 and 10 (row bits 1 and 10 of the key), which
  // leaves the fold, the index and the lane as they are. The third cell overflows.
  function automatic void offer_overflow(logic [1:0] bg);
    logic [31:0] key, member;
    key = random32();
    for (int i = 0; i < 3; i++) begin
      member = key ^ (32'(i) << 10) ^ (32'(i) << 19);
      offer({bg, member[31:6], 3'(i), 64'h1 << member[5:0]});
    end
  endfunction

  function automatic void offer_records(int count);
    logic [94:0] record;
    for (int i = 0; i < count; i++) begin
      record = {29'(random32()), 66'h0};
      repeat (1 + random32() % 4) record[random32() % 64] = 1'b1;
      offer(record);
      if (i % 32 == 31) offer_overflow(2'(random32()));
    end
  endfunction

  // AXI accesses: background writes of HARD_MASK and reads, and the sweep command on request. While a reset
  // stops the channels, an access is always offered, so that the first edge that may take one does.
  bit axi_traffic;
  bit axi_paused;
  bit command_due;

  always @(negedge clk) begin
    if (record_taken) begin
      record_taken = 1'b0;
      in_valid = 1'b0;
      in_data = 'x;
    end
    if (!in_valid && offers.size() > 0) begin
      in_valid = 1'b1;
      in_data = offers.pop_front();
    end
    hf_ready = random32() % 4 != 0;
    hl_ready = random32() % 4 != 0;

    if (axi_clk) begin
      if (write_taken) begin
        write_taken = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_awaddr = 'x;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
      if (read_taken) begin
        read_taken = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 'x;
      end
      if (!axi_paused && axi_rst_n === 1'b1 && !s_axi_awvalid
          && (command_due || (axi_traffic && (stopped_at(axi_edge + 1) != "" || random32() % 2 == 0)))) begin
        s_axi_awaddr = command_due ? ADDR_CMD : ADDR_HARD_MASK;
        s_axi_wdata = 32'h1;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        command_due = 1'b0;
      end
      if (!axi_paused && axi_rst_n === 1'b1 && !s_axi_arvalid && axi_traffic
          && (stopped_at(axi_edge + 1) != "" || random32() % 2 == 0)) begin
        s_axi_araddr = (random32() % 2) ? ADDR_ID : ADDR_STATUS;
        s_axi_arvalid = 1'b1;
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_in_ready(string step);
    int waited = 0;
    while (in_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("in_ready still low %0d cycles after %s", WAIT_LIMIT, step));
        return;
      end
    end
  endtask

  task automatic wait_results(int count, string step);
    int first = results_taken, waited = 0;
    while (results_taken < first + count) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("fewer than %0d results %0d cycles after %s", count, WAIT_LIMIT, step));
        return;
      end
    end
  endtask

  // A command with records still in flight; its sweep sends results once the records have drained.
  task automatic start_sweep();
    command_due = 1'b1;
    while (command_due || s_axi_awvalid) @(negedge clk);
    wait_results(30, "a sweep command");
  endtask

  // A write and a read offered from the release of a pin on must be taken at the first edge that the
  // documents allow.
  task automatic first_accesses(int release_edge, int first_edge, string step);
    int writes = writes_taken, reads = reads_taken, waited = 0;
    while (writes_taken == writes || reads_taken == reads) begin
      @(negedge clk);
      if (++waited > 40) begin
        fail($sformatf("AXI accesses offered at the release %s not taken", step));
        return;
      end
    end
    $display("xprop: reset %s, first write at AXI edge %0d and read at edge %0d after release", step,
             write_edge - release_edge, read_edge - release_edge);
    if (write_edge - release_edge != first_edge || read_edge - release_edge != first_edge)
      fail($sformatf("first write at edge %0d and read at edge %0d after the release %s, expected edge %0d",
                     write_edge - release_edge, read_edge - release_edge, step, first_edge));
  endtask

  // The last transfers of a core reset. A write and a read offered on idle channels just before rst_n falls
  // are sampled at edge 1, made ready at edge 2, and taken and answered at edge 3.
  task automatic core_reset_in_transfers();
    int writes, reads;
    axi_paused = 1'b1;
    while (s_axi_awvalid || s_axi_arvalid) @(negedge clk);
    repeat (2) @(posedge axi_clk);
    @(negedge clk);
    #(CORE_PERIOD / 8);
    writes = writes_taken;
    reads = reads_taken;
    s_axi_awaddr = ADDR_HARD_MASK;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    core_fall = axi_edge;
    core_rise = -1;
    rst_n = 1'b0;
    axi_paused = 1'b0;

    while (axi_edge < core_fall + CORE_LAST_TRANSFER) @(negedge clk);
    if (writes_taken != writes + 1 || reads_taken != reads + 1)
      fail($sformatf("%0d writes and %0d reads taken up to edge %0d after rst_n fell, expected one each",
                     writes_taken - writes, reads_taken - reads, CORE_LAST_TRANSFER));
    else if (write_edge - core_fall != CORE_LAST_TRANSFER || read_edge - core_fall != CORE_LAST_TRANSFER)
      fail($sformatf("write at edge %0d and read at edge %0d after rst_n fell, expected edge %0d",
                     write_edge - core_fall, read_edge - core_fall, CORE_LAST_TRANSFER));
    else if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== ID_VALUE)
      fail($sformatf("ID read at edge %0d after rst_n fell answered with rvalid %b rdata 0x%h", CORE_LAST_TRANSFER,
                     s_axi_rvalid, s_axi_rdata));
    else
      $display("xprop: reset of the core alone, a write and a read taken at AXI edge %0d after rst_n fell",
               write_edge - core_fall);
  endtask

  // The record offered in the first cycle after a core release waits out the clear and is then taken.
  task automatic first_record(string step);
    int taken = records_taken;
    @(negedge clk);
    #1ps;
    if (!in_valid) fail($sformatf("no record offered in the first cycle after the reset %s", step));
    wait_in_ready(step);
    wait_cycles(2);
    if (records_taken == taken) fail($sformatf("the record offered after the reset %s was not taken", step));
    $display("xprop: reset %s, in_ready back %0d cycles after release", step, cycle - core_release_cycle);
  endtask

  // Every reset falls and rises an eighth of a period after a falling edge of clk, away from both clocks.
  task automatic set_resets(logic core, logic axi);
    @(negedge clk);
    #(CORE_PERIOD / 8);
    if (core !== rst_n) begin
      if (core) core_rise = axi_edge;
      else begin
        core_fall = axi_edge;
        core_rise = -1;
      end
    end
    if (axi !== axi_rst_n) begin
      if (axi) begin
        axi_rise = axi_edge;
      end else begin
        axi_fall = axi_edge;
        axi_rise = -1;
        {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} = 3'b000;
        {s_axi_awaddr, s_axi_wdata, s_axi_wstrb, s_axi_araddr} = 'x;
      end
    end
    rst_n = core;
    axi_rst_n = axi;
  endtask

  // WATCHDOG
  // A fault can leave a wait below without an end, and the run must then fail well inside the check's time-out.
  initial begin
    #(60000 * CORE_PERIOD);
    $error("xprop: watchdog, still running after 60000 cycles");
    $finish;
  end

  // RESET
  initial begin
    int results;
    $timeformat(-9, 3, " ns", 0);

    // A run that starts from known registers proves nothing, so the outputs must be unknown here.
    #0.5ns;
    if (!$isunknown({in_ready, hf_valid, hl_valid, s_axi_bvalid, s_axi_rvalid})) begin
      $error("xprop: outputs known before reset, the run is not four-state");
      failures++;
    end

    // Power-up, both resets with idle inputs. Until the synchronizers have filled, the core reset can read
    // released while its AXI-domain copy is still unknown, and the design's own assertions fire on unknown
    // registers. They are off until the core reset has acted.
    $assertoff(0, dut);
    #0.5ns;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    while (axi_edge < CORE_LAST_TRANSFER) @(negedge clk);
    $asserton(0, dut);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    set_resets(1'b1, 1'b1);
    wait_in_ready("power-up");

    // Both resets in a sweep, with records, results and AXI accesses in flight
    axi_traffic = 1'b1;
    offer_records(200);
    wait_cycles(100);
    start_sweep();
    offer_records(4);
    set_resets(1'b0, 1'b0);
    wait_cycles(6);
    set_resets(1'b1, 1'b1);
    first_accesses(axi_rise, AXI_FIRST_TRANSFER, "of both domains");
    first_record("of both domains");

    // Core reset alone in record traffic, with a write and a read let through
    offers.delete();
    offer_records(600);
    wait_cycles(150);
    core_reset_in_transfers();
    wait_cycles(6);
    set_resets(1'b1, 1'b1);
    first_accesses(core_rise, CORE_FIRST_TRANSFER, "of the core alone");
    first_record("of the core alone");

    // AXI reset alone in a sweep: results keep leaving while no AXI channel is ready
    offers.delete();
    offer_records(200);
    wait_cycles(100);
    start_sweep();
    results = results_taken;
    set_resets(1'b1, 1'b0);
    wait_cycles(8);
    if (results_taken == results) fail("no result taken during the AXI reset");
    set_resets(1'b1, 1'b1);
    first_accesses(axi_rise, AXI_FIRST_TRANSFER, "of the AXI domain alone");
    offers.delete();
    offer_records(50);
    wait_in_ready("the sweep after the AXI reset");
    wait_cycles(100);

    // Overflows as the last updates of each partition, then idle, so that the docks gate the clocks
    axi_traffic = 1'b0;
    for (int p = 0; p < 4; p++) begin
      offer_overflow(2'(p));
      wait_cycles(100);
    end
    wait_cycles(300);
    if (gating::gated_edges == 0) fail("no partition clock edge gated when idle");
    if (gating::hold_overs == 0) fail("no clock enable hold-over ran its length");

    // Set ids across the sweep counter's top bit. No run makes the 2^19 sweeps that reach it, so the counter is
    // loaded with 0x7FFFF while no command is in flight. The next two sweeps carry 0x7FFFF and 0x80000, which
    // puts every set_id bit at both values on both queues. Background writes keep HARD_MASK at 1, so the cells
    // of trial 0 are hard.
    axi_traffic = 1'b1;
    force dut.u_sweep_ctrl.set_id = 20'h7FFFF;
    @(negedge clk);
    release dut.u_sweep_ctrl.set_id;
    set_id_expected = 20'h7FFFF;
    for (int sweep = 0; sweep < 2; sweep++) begin
      int quiet = 0, waited = 0;
      offers.delete();
      offer_records(100);
      while (offers.size() > 0) @(negedge clk);
      wait_cycles(100);
      set_id_results = '{0, 0};
      set_id_due = 1'b1;
      start_sweep();
      while (quiet < 300 && waited++ < WAIT_LIMIT) begin
        results = results_taken;
        @(negedge clk);
        quiet = results_taken == results ? quiet + 1 : 0;
      end
      if (quiet < 300) fail($sformatf("results still leaving %0d cycles into the sweep of set_id 0x%h", WAIT_LIMIT,
                                      set_id_expected));
      set_id_due = 1'b0;
      $display("xprop: set_id 0x%h in %0d hard and %0d log results", set_id_expected, set_id_results[0],
               set_id_results[1]);
      if (set_id_results[0] == 0 || set_id_results[1] == 0)
        fail($sformatf("a queue without results in the sweep of set_id 0x%h", set_id_expected));
      set_id_expected++;
    end
    axi_traffic = 1'b0;

    foreach (unknown[name]) $display("xprop: %s unknown in %0d of %0d samples", name, unknown[name], samples);
    if (unknown.num() != 0) begin
      $error("xprop: wfl_top has %0d unknown outputs after reset", unknown.num());
      failures++;
    end
    $display("xprop: %0d records, %0d results, %0d AXI writes and %0d reads taken, %0d partition clock edges gated",
             records_taken, results_taken, writes_taken, reads_taken, gating::gated_edges);
    $display("xprop: bvalid and rvalid checked at %0d AXI edges in or just after an AXI reset", response_edges);
    if (response_edges == 0) fail("no AXI edge checked in an AXI reset");
    if (failures == 0 && gating::failures == 0 && samples > 0) begin
      $display("xprop: PASS, wfl_top outputs known in all %0d samples after reset", samples);
    end
    $finish;
  end

endmodule

bind wfl_dock dock_hold_check #(.WIDTH(2)) u_hold_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .clk_en     (clk_en),
  .rec_valid  (rec_valid),
  .rec_ready  (rec_ready),
  .hard_valid (hard_valid),
  .hard_ready (hard_ready),
  .log_valid  (log_valid),
  .log_ready  (log_ready),
  .cfg_sweep  (cfg_sweep),
  .hold_count (hold_count)
);
