// Logger partition for one bank group, with its table lanes and sweep.
module wfl_part #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_en,
  input  logic        rec_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [95:0] rec_data,       // parity and bg are not used here
  // verilator lint_on UNUSEDSIGNAL
  output logic        rec_ready,
  output logic        hard_valid,
  output logic [63:0] hard_data,
  input  logic        hard_ready,
  output logic        log_valid,
  output logic [63:0] log_data,
  input  logic        log_ready,
  input  logic [1:0]  part_id,
  input  logic [7:0]  cfg_hard_mask,
  input  logic [7:0]  cfg_ret_mask,
  input  logic [7:0]  cfg_dist_mask,
  input  logic [19:0] cfg_set_id,
  input  logic        cfg_sweep,
  output logic        sts_busy,
  output logic        sts_sweep,
  output logic [$clog2(LANES + 1)-1:0] sts_overflow, // drops of the last cycle
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // CLOCK
  logic gclk;

  wfl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // RECORD PATH
  logic        hold;
  logic        flush;
  logic        rec_busy;
  logic        buffer_valid;
  logic [92:0] buffer_data;
  logic        buffer_ready;
  logic        filter_busy;
  logic        fresh_valid;
  logic [28:0] fresh_burst;
  logic [63:0] fresh_mask;
  logic        fresh_ready;
  logic        expand_busy;

  wfl_rec_in u_rec_in (
    .clk       (gclk),
    .rst_n     (rst_n),
    .rec_valid (rec_valid),
    .rec_data  (rec_data[92:0]),
    .rec_ready (rec_ready),
    .hold      (hold),
    .out_valid (buffer_valid),
    .out_data  (buffer_data),
    .out_ready (buffer_ready),
    .busy      (rec_busy)
  );

  wfl_filter u_filter (
    .clk       (gclk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_valid  (buffer_valid),
    .in_data   (buffer_data),
    .in_ready  (buffer_ready),
    .out_valid (fresh_valid),
    .out_burst (fresh_burst),
    .out_mask  (fresh_mask),
    .out_ready (fresh_ready),
    .busy      (filter_busy)
  );

  logic [LANES-1:0]       upd_valid;
  logic [LANES-1:0][31:0] upd_key;
  logic [2:0]             upd_trial;

  wfl_expand #(
    .LANES (LANES)
  ) u_expand (
    .clk       (gclk),
    .rst_n     (rst_n),
    .in_valid  (fresh_valid),
    .in_burst  (fresh_burst),
    .in_mask   (fresh_mask),
    .in_ready  (fresh_ready),
    .upd_valid (upd_valid),
    .upd_key   (upd_key),
    .upd_trial (upd_trial),
    .busy      (expand_busy)
  );

  // LANES
  logic [LANES-1:0]       mnt_valid;
  logic                   mnt_read;
  logic [8:0]             mnt_index;
  logic [LANES-1:0]       swp_valid;
  logic [LANES-1:0][8:0]  swp_index;
  logic [LANES-1:0][31:0] swp_way0;
  logic [LANES-1:0][31:0] swp_way1;
  logic [LANES-1:0]       lane_overflow;
  logic [LANES-1:0]       lane_busy;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    wfl_lane u_lane (
      .clk       (gclk),
      .rst_n     (rst_n),
      .upd_valid (upd_valid[l]),
      .upd_key   (upd_key[l]),
      .upd_trial (upd_trial),
      .mnt_valid (mnt_valid[l]),
      .mnt_read  (mnt_read),
      .mnt_index (mnt_index),
      .swp_valid (swp_valid[l]),
      .swp_index (swp_index[l]),
      .swp_way0  (swp_way0[l]),
      .swp_way1  (swp_way1[l]),
      .overflow  (lane_overflow[l]),
      .busy      (lane_busy[l])
    );
  end

  // SWEEP
  logic upstream_busy;
  logic sweep_busy;

  assign upstream_busy = rec_busy | filter_busy | expand_busy | (|lane_busy);

  wfl_sweep #(
    .LANES (LANES)
  ) u_sweep (
    .clk           (gclk),
    .rst_n         (rst_n),
    .part_id       (part_id),
    .cfg_hard_mask (cfg_hard_mask),
    .cfg_ret_mask  (cfg_ret_mask),
    .cfg_dist_mask (cfg_dist_mask),
    .cfg_set_id    (cfg_set_id),
    .cfg_sweep     (cfg_sweep),
    .upstream_busy (upstream_busy),
    .hold          (hold),
    .flush         (flush),
    .mnt_valid     (mnt_valid),
    .mnt_read      (mnt_read),
    .mnt_index     (mnt_index),
    .swp_valid     (swp_valid),
    .swp_index     (swp_index),
    .swp_way0      (swp_way0),
    .swp_way1      (swp_way1),
    .hard_valid    (hard_valid),
    .hard_data     (hard_data),
    .hard_ready    (hard_ready),
    .log_valid     (log_valid),
    .log_data      (log_data),
    .log_ready     (log_ready),
    .sts_sweep     (sts_sweep),
    .busy          (sweep_busy)
  );

  // OVERFLOW COUNT
  // Every drop is counted here and once at the dock, so no burst can lose one.
  logic [$clog2(LANES + 1)-1:0] drops;

  always_comb begin
    drops = '0;
    for (int l = 0; l < LANES; l++) begin
      drops = drops + ($clog2(LANES + 1))'(lane_overflow[l]);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sts_overflow <= '0;
    end else begin
      sts_overflow <= drops;
    end
  end

  // BUSY
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sts_busy <= 1'b1;
    end else begin
      sts_busy <= upstream_busy | sweep_busy | (|sts_overflow);
    end
  end

  // SCAN
  assign scan_out = scan_in;

endmodule
