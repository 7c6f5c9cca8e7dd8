// Expander that turns a record's fail mask into one cell update per lane and cycle.
module wfl_expand #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [28:0]            in_burst,   // {bank, row, burst_col, trial}
  input  logic [63:0]            in_mask,
  output logic                   in_ready,
  output logic [LANES-1:0]       upd_valid,
  output logic [LANES-1:0][31:0] upd_key,
  output logic [2:0]             upd_trial,
  output logic                   busy
);

  // Mask bit m of a record goes to lane m[0] ^ m[3] ^ burst_col[3] ^ row[0].
  localparam logic [63:0] LANE0_BITS = 64'hAA55_AA55_AA55_AA55;

  logic in_flip;

  assign in_flip = in_burst[6] ^ in_burst[10];

  // CURRENT RECORD
  logic [28:0]            burst;
  logic [LANES-1:0][63:0] remain;

  // ISSUE
  logic [LANES-1:0][63:0] lowest;
  logic [LANES-1:0][63:0] rest;
  logic [LANES-1:0][5:0]  position;
  logic [LANES-1:0]       last;

  // Prefix ORs in place of a subtraction keep the bit search at log depth.
  function automatic logic [63:0] below(input logic [63:0] value);
    logic [63:0] prefix;
    prefix = value << 1;
    prefix = prefix | (prefix << 1);
    prefix = prefix | (prefix << 2);
    prefix = prefix | (prefix << 4);
    prefix = prefix | (prefix << 8);
    prefix = prefix | (prefix << 16);
    prefix = prefix | (prefix << 32);
    return prefix;
  endfunction

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lowest[l] = remain[l] & ~below(remain[l]);
      rest[l] = remain[l] & below(remain[l]);
      last[l] = ~(|rest[l]);
      upd_valid[l] = |remain[l];
      position[l] = 6'd0;
      for (int m = 0; m < 64; m++) begin
        position[l] = position[l] | ({6{lowest[l][m]}} & 6'(m));
      end
      upd_key[l] = {burst[28:3], position[l]};
    end
  end

  assign upd_trial = burst[2:0];

  logic [LANES-1:0][63:0] in_split;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (LANES == 1) begin
        in_split[l] = in_mask;
      end else if (in_flip ^ l[0]) begin
        in_split[l] = in_mask & ~LANE0_BITS;
      end else begin
        in_split[l] = in_mask & LANE0_BITS;
      end
    end
  end

  // NEXT RECORD
  // The next record loads in the cycle in which every lane issues its last
  // bit, so no lane sees a gap between records. That condition is kept in a
  // register, computed from what each lane holds after the edge, because it
  // enables the whole filter.
  logic [LANES-1:0] split_single;
  logic [LANES-1:0] rest_single;
  logic             ready_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      split_single[l] = ~(|(in_split[l] & below(in_split[l])));
      rest_single[l] = ~(|(rest[l] & below(rest[l])));
    end
  end

  assign ready_next = in_ready ? (~in_valid | (&split_single)) : (&rest_single);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remain <= '0;
      in_ready <= 1'b1;
    end else begin
      if (in_ready) begin
        remain <= in_valid ? in_split : '0;
      end else begin
        remain <= rest;
      end
      in_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready && in_valid) begin
      burst <= in_burst;
    end
  end

  assign busy = |remain;

  // CHECKS
  always_comb begin
    if (rst_n) begin
      assert final (in_ready == (&last));
    end
  end

endmodule
