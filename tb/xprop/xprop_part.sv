`timescale 1ns/1ps

module xprop_part;

  localparam time CORE_PERIOD = 7.8125ns;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 1200;       // beyond the 512-cycle clear

  // PINS
  // Power comes up with the reset unknown. Record data stays unknown while rec_valid is low.
  logic        clk = 1'b0;
  logic        rst_n;

  logic        rec_ready;
  logic        hard_valid;
  logic [63:0] hard_data;
  logic        log_valid;
  logic [63:0] log_data;
  logic        sts_busy;
  logic        sts_sweep;
  logic        sts_overflow;
  logic [3:0]  scan_out;

  always #(CORE_PERIOD / 2) clk = ~clk;

  wfl_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_en        (1'b1),
    .rec_valid     (1'b0),
    .rec_data      ('x),
    .rec_ready     (rec_ready),
    .hard_valid    (hard_valid),
    .hard_data     (hard_data),
    .hard_ready    (1'b1),
    .log_valid     (log_valid),
    .log_data      (log_data),
    .log_ready     (1'b1),
    .part_id       (2'd0),
    .cfg_hard_mask (8'h3F),
    .cfg_ret_mask  (8'h3E),
    .cfg_dist_mask (8'hC0),
    .cfg_set_id    (20'd0),
    .cfg_sweep     (1'b0),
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

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) $display("xprop: %s unknown at %t", name, $time);
      unknown[name]++;
    end
  endtask

  always @(negedge clk) begin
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
    end
  end

  // RESET
  initial begin
    $timeformat(-9, 3, " ns", 0);

    // A run that starts from known registers proves nothing, so the outputs must be unknown here.
    #0.5ns;
    if (!$isunknown({rec_ready, hard_valid, log_valid, sts_busy, sts_sweep, sts_overflow})) begin
      $error("xprop: outputs known before reset, the run is not four-state");
      failures++;
    end

    #0.5ns;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);

    foreach (unknown[name]) $display("xprop: %s unknown in %0d of %0d samples", name, unknown[name], samples);
    if (unknown.num() != 0) begin
      $error("xprop: wfl_part has %0d unknown outputs after reset", unknown.num());
      failures++;
    end
    if (failures == 0 && samples > 0) begin
      $display("xprop: PASS, wfl_part outputs known in all %0d samples after reset", samples);
    end
    $finish;
  end

endmodule
