// Dock beside one partition: record buffer, result bus, clock enable and sweep start.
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
  input  logic [1:0]  sts_overflow,        // the partition's drops of its last cycle

  // results to the band
  output logic        band_valid,
  output logic        band_log,            // 0 hard-fail queue, 1 host log
  output logic [63:0] band_data,
  input  logic        hard_credit,         // the band's hard register was granted
  input  logic        log_credit,

  // sweep control
  input  logic        sweep_start,
  input  logic [7:0]  sweep_hard_mask,
  input  logic [7:0]  sweep_ret_mask,
  input  logic [7:0]  sweep_dist_mask,
  input  logic [19:0] sweep_set_id,
  output logic        idle,                // nothing here or in the partition
  output logic        sweep_idle,          // no sweep of this partition outstanding
  output logic [1:0]  overflow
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
      overflow <= 2'd0;
    end else begin
      busy_copy <= sts_busy;
      sweep_copy <= sts_sweep;
      overflow <= clk_en ? sts_overflow : 2'd0;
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

  // CREDITS
  // Each queue has one register for this dock at the band end, so each port
  // holds one credit. The arbiter's grant of that register comes back as the
  // credit and is copied here first, at the far end of its route.
  logic hard_credit_copy;
  logic log_credit_copy;
  logic hard_band_free;
  logic log_band_free;
  logic hard_avail;
  logic log_avail;
  logic hard_send;
  logic log_send;
  logic hard_free_next;
  logic log_free_next;

  assign hard_avail = hard_band_free | hard_credit_copy;
  assign log_avail = log_band_free | log_credit_copy;
  assign hard_free_next = hard_avail & ~hard_send;
  assign log_free_next = log_avail & ~log_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hard_credit_copy <= 1'b0;
      log_credit_copy <= 1'b0;
      hard_band_free <= 1'b1;
      log_band_free <= 1'b1;
    end else begin
      hard_credit_copy <= hard_credit;
      log_credit_copy <= log_credit;
      hard_band_free <= hard_free_next;
      log_band_free <= log_free_next;
    end
  end

  // PORT READIES
  // At most one port is ready in a cycle, so the dock takes at most one
  // result. With the skid register empty after the edge, a waiting hard
  // result goes first and the taken result has room either way. A full skid
  // register stops its own port, and the other port is ready only with a
  // credit, so a stalled queue never stops the other one. The readies change
  // only in a cycle with clk_en high.
  logic        port_fire;
  logic        port_direct;
  logic [63:0] port_data;
  logic        hard_waiting;
  logic        log_waiting;
  logic        skid_valid;
  logic        skid_log;
  logic        skid_send;
  logic        skid_load;
  logic        skid_valid_next;
  logic        skid_log_next;
  logic [63:0] skid_data;

  assign port_fire = hard_fire | log_fire;
  assign port_direct = (hard_fire & hard_avail) | (log_fire & log_avail);
  assign port_data = hard_ready ? hard_data : log_data;
  assign hard_waiting = hard_valid & ~hard_fire;
  assign log_waiting = log_valid & ~log_fire;

  // A taken result goes straight onto the bus when its queue has a credit and
  // otherwise into the skid register, which sends when no port result does.
  assign skid_send = skid_valid & (skid_log ? log_avail : hard_avail) & ~port_direct;
  assign skid_load = port_fire & ~port_direct;
  assign skid_valid_next = skid_load | (skid_valid & ~skid_send);
  assign skid_log_next = skid_load ? log_fire : skid_log;
  assign hard_send = (hard_fire & hard_avail) | (skid_send & ~skid_log);
  assign log_send = (log_fire & log_avail) | (skid_send & skid_log);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_log <= 1'b0;
      hard_ready <= 1'b0;
      log_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      skid_log <= skid_log_next;
      if (clk_en) begin
        hard_ready <= skid_valid_next ? skid_log_next & hard_free_next : hard_waiting | ~log_waiting;
        log_ready <= skid_valid_next ? ~skid_log_next & log_free_next : ~hard_waiting & log_waiting;
      end
    end
  end

  logic skid_clk;

  wfl_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= port_data;
  end

  // BUS TO THE BAND
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
      band_log <= 1'b0;
    end else begin
      band_valid <= hard_send | log_send;
      band_log <= log_send;
    end
  end

  logic band_clk;

  wfl_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (hard_send | log_send),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge band_clk) begin
    band_data <= port_direct ? port_data : skid_data;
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

  assign results_empty = ~(skid_valid | band_valid | hard_valid | log_valid);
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
      assert final (!(hard_ready && log_ready));
      assert final (!(skid_load && skid_valid && !skid_send));
      assert final (!(hard_fire && skid_valid && !skid_log));
      assert final (!(log_fire && skid_valid && skid_log));
      assert final (!(hard_credit_copy && hard_band_free));
      assert final (!(log_credit_copy && log_band_free));
    end
  end

endmodule
