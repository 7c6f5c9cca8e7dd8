// Repeat filter that removes fail bits already seen for a burst and trial.
module wfl_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [92:0] in_data,      // {bank, row, burst_col, trial, mask}
  output logic        in_ready,
  output logic        out_valid,
  output logic [28:0] out_burst,    // {bank, row, burst_col, trial}
  output logic [63:0] out_mask,
  input  logic        out_ready,
  output logic        busy
);

  localparam int ENTRIES = 16;

  logic [28:0] in_burst;
  logic [63:0] in_mask;

  assign in_burst = in_data[92:64];
  assign in_mask = in_data[63:0];

  // ENTRIES
  logic [ENTRIES-1:0] entry_valid;
  logic [28:0]        entry_burst [ENTRIES];
  logic [63:0]        entry_seen [ENTRIES];
  logic [3:0]         alloc_ptr;

  // LOOKUP
  logic [ENTRIES-1:0] match;
  logic [63:0]        seen;
  logic [63:0]        fresh;
  logic               take;
  logic               allocate;
  logic [ENTRIES-1:0] write;

  always_comb begin
    seen = 64'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = entry_valid[e] & (entry_burst[e] == in_burst);
      seen = seen | ({64{match[e]}} & entry_seen[e]);
    end
  end

  assign fresh = in_mask & ~seen;
  assign in_ready = ~out_valid | out_ready;
  assign take = in_valid & in_ready;
  assign allocate = take & ~(|match) & (|in_mask);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write[e] = (take & match[e]) | (allocate & (alloc_ptr == 4'(e)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      alloc_ptr <= 4'd0;
    end else if (flush) begin
      entry_valid <= '0;
      alloc_ptr <= 4'd0;
    end else begin
      entry_valid <= entry_valid | write;
      if (allocate) begin
        alloc_ptr <= alloc_ptr + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write[e]) begin
        entry_burst[e] <= in_burst;
        entry_seen[e] <= (match[e] ? entry_seen[e] : 64'b0) | in_mask;
      end
    end
  end

  // OUTPUT REGISTER
  // A record left with no fresh bit is dropped here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= take & (|fresh);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_burst <= in_burst;
      out_mask <= fresh;
    end
  end

  assign busy = out_valid;

endmodule
