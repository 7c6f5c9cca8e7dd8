// Round-robin arbiter that moves one result a cycle from the four docks into a queue.
module wfl_result_arb #(
  parameter bit LOG = 1'b0                 // queue select of the words taken from the bus
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       band_valid,
  input  logic [3:0]       band_log,
  input  logic [3:0][63:0] band_data,
  output logic [3:0]       grant,          // also the dock's credit for this queue
  output logic             push_valid,
  output logic [63:0]      push_data,
  input  logic             slot_free,      // a queue entry has moved to the output stage
  output logic             idle
);

  // DOCK REGISTERS
  // One register for each dock, at the band end of the dock's bus. A dock
  // sends only on a credit, so a word never finds its register full.
  logic [3:0]       arrive;
  logic [3:0]       head_valid;
  logic [3:0][63:0] head_data;

  assign arrive = band_valid & ~(band_log ^ {4{LOG}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 4'd0;
    end else begin
      head_valid <= arrive | (head_valid & ~grant);
    end
  end

  for (genvar d = 0; d < 4; d++) begin : g_head
    logic        head_clk;
    logic [63:0] value;

    wfl_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (arrive[d]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      value <= band_data[d];
    end

    assign head_data[d] = value;
  end

  // ROOM
  // Entries granted and not yet in the output stage, at most 512. A grant is
  // counted from its register, one cycle late, and room adds it back, so the
  // round robin never waits on the sum.
  logic [9:0] reserved;
  logic       room;

  assign room = ~reserved[9] & ~(reserved == 10'd511 && grant != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 10'd0;
    end else begin
      reserved <= reserved + 10'(grant != 4'd0) - 10'(slot_free);
    end
  end

  // REQUESTS
  // A dock granted in this cycle still shows that head until the edge.
  logic [3:0] request;
  logic [3:0] grant_next;
  logic [1:0] last;
  logic [1:0] last_next;
  logic [1:0] candidate;
  logic       found;

  assign request = head_valid & ~grant;

  always_comb begin
    grant_next = 4'd0;
    last_next = last;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last + 2'(step);
      if (!found && room && request[candidate]) begin
        grant_next[candidate] = 1'b1;
        last_next = candidate;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 4'd0;
      last <= 2'd3;
      push_valid <= 1'b0;
    end else begin
      grant <= grant_next;
      last <= last_next;
      push_valid <= grant != 4'd0;
    end
  end

  // WRITE REGISTER
  logic [63:0] selected;

  always_comb begin
    selected = 64'd0;
    for (int d = 0; d < 4; d++) begin
      selected = selected | ({64{grant[d]}} & head_data[d]);
    end
  end

  logic push_clk;

  wfl_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (grant != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_data <= selected;
  end

  assign idle = (head_valid == 4'd0) & (grant == 4'd0) & ~push_valid;

  // CHECKS
  always_comb begin
    if (rst_n) begin
      assert final ((grant & (grant - 4'd1)) == 4'd0);
      assert final ((arrive & head_valid) == 4'd0);
      assert final (reserved + 10'(grant != 4'd0) <= 10'd512);
    end
  end

endmodule
