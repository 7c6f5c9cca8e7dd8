// Reset synchronizer that asserts and releases at clock edges.
module wfl_reset_sync (
  input  logic clk,
  input  logic rst_n,       // reset to synchronize
  input  logic test_rst_n,  // reset pin that test mode passes through
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_early_n  // asserts with rst_n, releases with rst_sync_n
);

  // CAPTURE
  // The first stage is cleared by the raw reset, so a low pulse of any length
  // is held until a clock edge finds the pin high again.
  logic first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  // SYNCHRONIZING STAGES
  // Both edges pass through two plain flip-flops, so every register behind the
  // output changes just after a clock edge. A register of the other reset
  // domain then never samples one of them mid-change.
  logic second_stage;
  logic third_stage;

  always_ff @(posedge clk) begin
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  // TEST BYPASS
  assign rst_sync_n = test_mode ? test_rst_n : third_stage;

  // EARLY RESET
  // For outputs that a protocol requires low while the pin is low. The pin's
  // release reaches these registers before the synchronized reset asserts when
  // the pulse is short, so their inputs must be low by then.
  assign rst_early_n = test_mode ? test_rst_n : (rst_n & third_stage);

endmodule
