`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 20;
  localparam time PERIOD = 40ns;          // 25 MHz shift clock
  localparam int MARGIN = 8;
  localparam int SHOWN = 4;               // mismatches printed a chain

  // DUT
  logic        clk = 1'b0;
  logic        rst_n;
  logic        axi_rst_n;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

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

  always #(PERIOD / 2) clk = ~clk;

  // Both domains shift on the one test clock.
  wfl_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (clk),
    .axi_rst_n     (axi_rst_n),
    .in_valid      (1'b0),
    .in_data       (96'd0),
    .in_ready      (in_ready),
    .hf_valid      (hf_valid),
    .hf_data       (hf_data),
    .hf_ready      (1'b0),
    .hl_valid      (hl_valid),
    .hl_data       (hl_data),
    .hl_ready      (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // EXPECTED CHAINS
  int length [CHAINS];
  bit inverted [CHAINS];
  int segment;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int count;
    int flops;
    int invert;
    bit seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d\n", chain, flops, invert);
      if (count == -1) break;
      if (count != 3 || chain < 0 || chain >= CHAINS || seen[chain] || flops < 1 || invert > 1) begin
        $fatal(1, "unreadable or repeated line in %s (chain %0d)", path, chain);
      end
      seen[chain] = 1'b1;
      length[chain] = flops;
      inverted[chain] = invert[0];
    end
    $fclose(file);
    foreach (seen[c]) if (!seen[c]) $fatal(1, "chain %0d missing from %s", c, path);
  endtask

  // PATTERNS
  // Four segments, each longer than the longest chain: alternating, all 0, all 1 and a marker. The
  // alternating phase and the marker's place differ from chain to chain, so that two chains of one
  // length swapped at the ports do not pass.
  function automatic int marker_at(int chain);
    return MARGIN + 3 * chain;
  endfunction

  function automatic logic pattern(int chain, int cycle);
    int offset;
    offset = cycle % segment;
    case (cycle / segment)
      0:       return logic'((offset + chain) % 2);
      1:       return 1'b0;
      2:       return 1'b1;
      3:       return offset == marker_at(chain);
      default: return 1'b0;
    endcase
  endfunction

  // SHIFT
  logic sampled [CHAINS][$];

  initial begin
    int longest;
    int cycles;

    read_chains();
    longest = 0;
    foreach (length[c]) longest = (length[c] > longest) ? length[c] : longest;
    segment = longest + 2 * MARGIN + 3 * CHAINS;
    cycles = 4 * segment + longest + MARGIN;
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Reset with the synchronizers bypassed, then shift from the first cycle.
    #1ns;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // Each falling edge samples what the last rising edge shifted out, then drives the next bit.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        sampled[c].push_back(scan_out[c]);
        scan_in[c] = pattern(c, cycle);
      end
    end

    check();
    $finish;
  end

  // CHECK
  // Bit t at scan_out must be the bit driven length cycles earlier: a missing, extra, stuck or
  // repeated flop shows as a mismatch.
  task automatic check();
    int failed;
    int wrong;
    int found;
    logic expected;

    failed = 0;
    $display("chain  expected  found  mismatches");
    for (int c = 0; c < CHAINS; c++) begin
      wrong = 0;
      for (int t = length[c]; t < sampled[c].size(); t++) begin
        expected = pattern(c, t - length[c]) ^ inverted[c];
        if (sampled[c][t] !== expected) begin
          if (wrong < SHOWN) begin
            $display("  chain %0d cycle %0d: scan_out %b, expected %b", c, t, sampled[c][t], expected);
          end
          wrong++;
        end
      end

      // Length as seen at the pins, from where the marker comes out.
      found = -1;
      for (int t = 3 * segment + 1; t + 1 < sampled[c].size(); t++) begin
        if (sampled[c][t - 1] === inverted[c] && sampled[c][t] === !inverted[c]
            && sampled[c][t + 1] === inverted[c]) begin
          found = t - (3 * segment + marker_at(c));
          break;
        end
      end

      $display("%5d  %8d  %5s  %10d  %s", c, length[c], found < 0 ? "none" : $sformatf("%0d", found),
               wrong, wrong == 0 ? "ok" : "FAIL");
      if (wrong != 0) failed++;
    end

    if (failed != 0) $error("scan: %0d of %0d chains fail", failed, CHAINS);
    else $display("scan: PASS, all %0d chains shift their expected length", CHAINS);
  endtask

endmodule
