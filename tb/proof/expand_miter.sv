module expand_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [28:0] in_burst,
  input logic [63:0] in_mask
);

  localparam logic [63:0] LANE0_BITS = 64'hAA55_AA55_AA55_AA55;

  // COPIES
  logic             original_in_ready, mutant_in_ready;
  logic [1:0]       original_upd_valid, mutant_upd_valid;
  logic [1:0][31:0] original_upd_key, mutant_upd_key;
  logic [2:0]       original_upd_trial, mutant_upd_trial;
  logic             original_busy, mutant_busy;

  wfl_expand #(.LANES(2)) u_original (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_burst  (in_burst),
    .in_mask   (in_mask),
    .in_ready  (original_in_ready),
    .upd_valid (original_upd_valid),
    .upd_key   (original_upd_key),
    .upd_trial (original_upd_trial),
    .busy      (original_busy)
  );

  wfl_expand_mutant #(.LANES(2)) u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_burst  (in_burst),
    .in_mask   (in_mask),
    .in_ready  (mutant_in_ready),
    .upd_valid (mutant_upd_valid),
    .upd_key   (mutant_upd_key),
    .upd_trial (mutant_upd_trial),
    .busy      (mutant_busy)
  );

  // RESET
  // Both copies start in reset. After the first cycle rst_n is free.
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // OUTPUTS
  // A key and the trial come from the burst register, which has no reset, so they are compared only while
  // an update is offered.
  always_comb begin
    ready_equal: assert (original_in_ready == mutant_in_ready);
    valid_equal: assert (original_upd_valid == mutant_upd_valid);
    busy_equal: assert (original_busy == mutant_busy);
    if (original_upd_valid[0]) begin
      key_equal: assert (original_upd_key[0] == mutant_upd_key[0]);
    end
    if (original_upd_valid[1]) begin
      lane1_key_equal: assert (original_upd_key[1] == mutant_upd_key[1]);
    end
    if (original_upd_valid != '0) begin
      trial_equal: assert (original_upd_trial == mutant_upd_trial);
    end
  end

  // STATE
  // The copies hold the same bits and burst, and each lane holds bits of one lane set only, since a record's
  // mask is split by LANE0_BITS or its complement and a lane only ever clears bits after that.
  always_comb begin
    pair_state: assert (u_original.remain == u_mutant.remain && u_original.in_ready == u_mutant.in_ready
        && (u_original.remain == '0 || u_original.burst == u_mutant.burst));
    lane0_bits: assert ((u_original.remain[0] & LANE0_BITS) == '0 || (u_original.remain[0] & ~LANE0_BITS) == '0);
    lane1_bits: assert ((u_original.remain[1] & LANE0_BITS) == '0 || (u_original.remain[1] & ~LANE0_BITS) == '0);
  end

endmodule
