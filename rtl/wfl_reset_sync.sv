// Reset synchronizer with asynchronous assertion and a two-flop release.
module wfl_reset_sync (
  input  logic clk,
  input  logic rst_n,       // raw asynchronous reset
  input  logic test_mode,   // 1: output follows rst_n directly
  output logic rst_sync_n
);

  // RELEASE STAGES
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // TEST BYPASS
  assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
