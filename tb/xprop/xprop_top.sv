`timescale 1ns/1ps

module xprop_top;

  localparam time CORE_PERIOD = 7.8125ns;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 1200;       // beyond the 512-cycle clear of the partitions

  // PINS
  // Power comes up with the resets unknown. Data inputs stay unknown while their valid is low.
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n;
  logic        axi_rst_n;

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
    .in_valid      (1'b0),
    .in_data       ('x),
    .in_ready      (in_ready),
    .hf_valid      (hf_valid),
    .hf_data       (hf_data),
    .hf_ready      (1'b1),
    .hl_valid      (hl_valid),
    .hl_data       (hl_data),
    .hl_ready      (1'b1),
    .s_axi_awaddr  ('x),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('x),
    .s_axi_wstrb   ('x),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  ('x),
    .s_axi_arvalid (1'b0),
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

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) $display("xprop: %s unknown at %t", name, $time);
      unknown[name]++;
    end
  endtask

  always @(negedge clk) begin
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
    end
  end

  // RESET
  // Both resets fall together and the outputs are checked from the second edge of axi_clk on.
  initial begin
    $timeformat(-9, 3, " ns", 0);

    // A run that starts from known registers proves nothing, so the outputs must be unknown here.
    #0.5ns;
    if (!$isunknown({in_ready, hf_valid, hl_valid, s_axi_bvalid, s_axi_rvalid})) begin
      $error("xprop: outputs known before reset, the run is not four-state");
      failures++;
    end

    #0.5ns;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);

    foreach (unknown[name]) $display("xprop: %s unknown in %0d of %0d samples", name, unknown[name], samples);
    if (unknown.num() != 0) begin
      $error("xprop: wfl_top has %0d unknown outputs after reset", unknown.num());
      failures++;
    end
    if (failures == 0 && samples > 0) begin
      $display("xprop: PASS, wfl_top outputs known in all %0d samples after reset", samples);
    end
    $finish;
  end

endmodule
