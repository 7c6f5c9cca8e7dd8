// Dock beside one partition: record buffer, result buffers, clock enable and sweep start.
module wfl_dock #(
  parameter int DEPTH = 2,                 // record slots, one credit each at the ingress
  parameter int HOLD = 4                   // clock enable hold-over after a handshake or pulse
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // records from the ingress
  input  logic        in_valid,
  input  logic [95:0] in_data,
  output logic        credit,

  // partition pins
  output logic        clk_en,
  output logic        rec_valid,
  output logic [95:0] rec_data,
  input  logic        rec_ready,
  input  logic        hard_valid,
  input  logic [63:0] hard_data,
  output logic        hard_ready,
  input  logic        log_valid,
  input  logic [63:0] log_data,
  output logic        log_ready,
  output logic [7:0]  cfg_hard_mask,
  output logic [7:0]  cfg_ret_mask,
  output logic [7:0]  cfg_dist_mask,
  output logic [19:0] cfg_set_id,
  output logic        cfg_sweep,
  input  logic        sts_busy,
  input  logic        sts_sweep,
  input  logic        sts_overflow,

  // results to the arbiters
  output logic        hard_head_valid,
  output logic        hard_second_valid,
  output logic [63:0] hard_head_data,
  input  logic        hard_grant,
  output logic        log_head_valid,
  output logic        log_second_valid,
  output logic [63:0] log_head_data,
  input  logic        log_grant,

  // sweep control
  input  logic        sweep_start,
  input  logic [7:0]  sweep_hard_mask,
  input  logic [7:0]  sweep_ret_mask,
  input  logic [7:0]  sweep_dist_mask,
  input  logic [19:0] sweep_set_id,
  output logic        idle,                // nothing here or in the partition
  output logic        sweep_idle,          // no sweep of this partition outstanding
  output logic        overflow
);

  localparam int PW = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CW = $clog2(DEPTH + 1);
  localparam int HW = $clog2(HOLD);

  // STATUS COPIES
  logic busy_copy;
  logic sweep_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_copy <= 1'b1;
      sweep_copy <= 1'b0;
      overflow <= 1'b0;
    end else begin
      busy_copy <= sts_busy;
      sweep_copy <= sts_sweep;
      overflow <= sts_overflow & clk_en;
    end
  end

  // HANDSHAKES
  // The partition sees only the edges that follow a cycle with clk_en high,
  // so a handshake counts only in such a cycle.
  logic rec_fire;
  logic hard_fire;
  logic log_fire;
  logic pulse_fire;
  logic handshake;

  assign rec_fire = rec_valid & rec_ready & clk_en;
  assign hard_fire = hard_valid & hard_ready & clk_en;
  assign log_fire = log_valid & log_ready & clk_en;
  assign pulse_fire = cfg_sweep & clk_en;
  assign handshake = rec_fire | hard_fire | log_fire | pulse_fire;

  // RECORD BUFFER
  logic [DEPTH-1:0][95:0] slot;
  logic [PW-1:0]          write_slot;
  logic [PW-1:0]          read_slot;
  logic [CW-1:0]          count;
  logic                   buffer_empty;
  logic                   rec_load;

  assign buffer_empty = count == '0;
  assign rec_load = clk_en & ~buffer_empty & (~rec_valid | rec_fire);

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic        slot_clk;
    logic [95:0] value;

    wfl_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (in_valid && write_slot == PW'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= in_data;
    end

    assign slot[s] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_slot <= (write_slot == PW'(DEPTH - 1)) ? '0 : write_slot + 1'b1;
      end
      if (rec_load) begin
        read_slot <= (read_slot == PW'(DEPTH - 1)) ? '0 : read_slot + 1'b1;
      end
      count <= count + CW'(in_valid) - CW'(rec_load);
      credit <= rec_load;
    end
  end

  // RECORD PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (clk_en) begin
      rec_valid <= rec_load | (rec_valid & ~rec_fire);
    end
  end

  logic rec_clk;

  wfl_clock_gate u_rec_gate (
    .clk         (clk),
    .enable      (rec_load),
    .test_enable (scan_en),
    .gated_clk   (rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    rec_data <= slot[read_slot];
  end

  // RESULT BUFFERS
  // Each port has a head register, which feeds the arbiter, and a second
  // register behind it. Ready is set while at most one of them is full after
  // the edge, and changes only in a cycle with clk_en high.
  logic        hard_second_valid_next;
  logic        hard_head_load;
  logic [63:0] hard_second_data;
  logic        log_second_valid_next;
  logic        log_head_load;
  logic [63:0] log_second_data;

  assign hard_head_load = (~hard_head_valid | hard_grant) & (hard_second_valid | hard_fire);
  assign hard_second_valid_next = hard_second_valid ? ~hard_grant : (hard_fire & hard_head_valid & ~hard_grant);
  assign log_head_load = (~log_head_valid | log_grant) & (log_second_valid | log_fire);
  assign log_second_valid_next = log_second_valid ? ~log_grant : (log_fire & log_head_valid & ~log_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hard_head_valid <= 1'b0;
      hard_second_valid <= 1'b0;
      hard_ready <= 1'b0;
      log_head_valid <= 1'b0;
      log_second_valid <= 1'b0;
      log_ready <= 1'b0;
    end else begin
      hard_head_valid <= (hard_head_valid & ~hard_grant) | hard_second_valid | hard_fire;
      hard_second_valid <= hard_second_valid_next;
      log_head_valid <= (log_head_valid & ~log_grant) | log_second_valid | log_fire;
      log_second_valid <= log_second_valid_next;
      if (clk_en) begin
        hard_ready <= ~hard_second_valid_next;
        log_ready <= ~log_second_valid_next;
      end
    end
  end

  logic hard_head_clk;
  logic hard_second_clk;
  logic log_head_clk;
  logic log_second_clk;

  wfl_clock_gate u_hard_head_gate (
    .clk         (clk),
    .enable      (hard_head_load),
    .test_enable (scan_en),
    .gated_clk   (hard_head_clk)
  );

  wfl_clock_gate u_hard_second_gate (
    .clk         (clk),
    .enable      (hard_fire & ~hard_second_valid),
    .test_enable (scan_en),
    .gated_clk   (hard_second_clk)
  );

  wfl_clock_gate u_log_head_gate (
    .clk         (clk),
    .enable      (log_head_load),
    .test_enable (scan_en),
    .gated_clk   (log_head_clk)
  );

  wfl_clock_gate u_log_second_gate (
    .clk         (clk),
    .enable      (log_fire & ~log_second_valid),
    .test_enable (scan_en),
    .gated_clk   (log_second_clk)
  );

  always_ff @(posedge hard_head_clk) begin
    hard_head_data <= hard_second_valid ? hard_second_data : hard_data;
  end

  always_ff @(posedge hard_second_clk) begin
    hard_second_data <= hard_data;
  end

  always_ff @(posedge log_head_clk) begin
    log_head_data <= log_second_valid ? log_second_data : log_data;
  end

  always_ff @(posedge log_second_clk) begin
    log_second_data <= log_data;
  end

  // SWEEP START
  // The masks and set id are driven one enabled cycle before the pulse and
  // then held, so the partition samples them stable with cfg_sweep.
  logic sweep_request;
  logic sweep_armed;
  logic sweep_open;
  logic sweep_seen;
  logic sweep_open_next;
  logic results_empty;

  assign results_empty = ~(hard_head_valid | hard_second_valid | log_head_valid | log_second_valid | hard_valid | log_valid);
  assign sweep_open_next = sweep_start | (sweep_open & ~(sweep_seen & ~sweep_copy & results_empty));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_request <= 1'b0;
      sweep_armed <= 1'b0;
      cfg_sweep <= 1'b0;
      sweep_open <= 1'b0;
      sweep_seen <= 1'b0;
      sweep_idle <= 1'b1;
    end else begin
      sweep_request <= sweep_start | (sweep_request & ~clk_en);
      sweep_armed <= (sweep_request & clk_en) | (sweep_armed & ~clk_en);
      if (clk_en) begin
        cfg_sweep <= sweep_armed;
      end
      sweep_open <= sweep_open_next;
      sweep_seen <= ~sweep_start & sweep_open_next & (sweep_seen | sweep_copy);
      sweep_idle <= ~sweep_open_next;
    end
  end

  logic cfg_clk;

  wfl_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (sweep_request & clk_en),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_hard_mask <= 8'h3F;
      cfg_ret_mask <= 8'h3E;
      cfg_dist_mask <= 8'hC0;
      cfg_set_id <= 20'd0;
    end else begin
      cfg_hard_mask <= sweep_hard_mask;
      cfg_ret_mask <= sweep_ret_mask;
      cfg_dist_mask <= sweep_dist_mask;
      cfg_set_id <= sweep_set_id;
    end
  end

  // CLOCK ENABLE
  // A handshake or pulse at edge k keeps clk_en high for the cycles after
  // edges k to k+3, until the copy of sts_busy takes over.
  logic [HW-1:0] hold_count;
  logic          clk_en_next;

  assign clk_en_next = in_valid | ~buffer_empty | rec_valid | busy_copy | hard_valid | log_valid | handshake
                     | (hold_count != '0) | sweep_start | sweep_request | sweep_armed | cfg_sweep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
      clk_en <= 1'b1;
    end else begin
      if (handshake) begin
        hold_count <= HW'(HOLD - 1);
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 1'b1;
      end
      clk_en <= clk_en_next;
    end
  end

  // IDLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~clk_en_next & results_empty;
    end
  end

  // CHECKS
  always_comb begin
    if (rst_n) begin
      assert final (!(in_valid && count == CW'(DEPTH)));
      assert final (!(hard_fire && hard_second_valid));
      assert final (!(log_fire && log_second_valid));
      assert final (!(hard_grant && !hard_head_valid));
      assert final (!(log_grant && !log_head_valid));
    end
  end

endmodule
