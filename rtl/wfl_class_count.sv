// Saturating result counts for each bank and class, taken as results enter the queues.
module wfl_class_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        hard_push,
  input  logic [5:0]  hard_field,          // result bits 43:38, {class, bg, bank}
  input  logic        log_push,
  input  logic [5:0]  log_field,
  input  logic [5:0]  read_index,          // 4 * bank + class
  output logic [15:0] read_count
);

  // BINS
  logic [5:0] hard_bin;
  logic [5:0] log_bin;

  assign hard_bin = {hard_field[3:0], hard_field[5:4]};
  assign log_bin = {log_field[3:0], log_field[5:4]};

  // COUNTERS
  // Hard results are class 0 and log results classes 1 to 3, so the two
  // pushes of one cycle never meet in one counter.
  logic [63:0][15:0] count;

  for (genvar b = 0; b < 64; b++) begin : g_bin
    logic        hit;
    logic        count_clk;
    logic [15:0] value;

    assign hit = (hard_push && hard_bin == 6'(b)) || (log_push && log_bin == 6'(b));

    wfl_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (clear | (hit & (value != 16'hFFFF))),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else if (clear) begin
        value <= 16'd0;
      end else begin
        value <= value + 16'd1;
      end
    end

    assign count[b] = value;
  end

  // READ PORT
  assign read_count = count[read_index];

  // CHECKS
  always_comb begin
    if (rst_n) begin
      assert final (!(hard_push && log_push && hard_bin == log_bin));
    end
  end

endmodule
