// Core-domain sweep sequence, event flags and counts.
module wfl_sweep_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // commands and masks from the register file
  input  logic             sweep_toggle,
  input  logic             clear_toggle,
  input  logic [7:0]       clear_bits,
  input  logic [7:0]       hard_mask,
  input  logic [7:0]       ret_mask,
  input  logic [7:0]       dist_mask,

  // drain and completion
  input  logic             ingress_idle,
  input  logic [3:0]       dock_idle,
  input  logic [3:0]       dock_sweep_idle,
  input  logic             hard_arb_idle,
  input  logic             log_arb_idle,
  output logic             ingress_open,
  output logic             sweep_start,     // one cycle; also clears the class counts
  output logic [7:0]       sweep_hard_mask,
  output logic [7:0]       sweep_ret_mask,
  output logic [7:0]       sweep_dist_mask,
  output logic [19:0]      sweep_set_id,

  // event sources
  input  logic             parity_drop,
  input  logic [3:0][1:0]  overflow,         // drops per partition this cycle

  // status for the register file
  output logic             sweep_pending,
  output logic             sweep_running,
  output logic             init_busy,
  output logic [7:0]       events,
  output logic [19:0]      set_id,
  output logic [15:0]      parity_count,
  output logic [3:0][15:0] overflow_count
);

  // COMMAND TOGGLES
  // The AXI registers are copied first and compared one cycle later, so every
  // path from the other clock ends in a plain register.
  logic       sweep_copy;
  logic       sweep_seen;
  logic       clear_copy;
  logic       clear_seen;
  logic [7:0] clear_copy_bits;
  logic       command;
  logic       clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_copy <= 1'b0;
      sweep_seen <= 1'b0;
      clear_copy <= 1'b0;
      clear_seen <= 1'b0;
      clear_copy_bits <= 8'd0;
    end else begin
      sweep_copy <= sweep_toggle;
      sweep_seen <= sweep_copy;
      clear_copy <= clear_toggle;
      clear_seen <= clear_copy;
      clear_copy_bits <= clear_bits;
    end
  end

  assign command = sweep_copy ^ sweep_seen;
  assign clear = clear_copy ^ clear_seen;

  // INIT
  // The post-reset clear is over when every dock first finds its partition idle.
  // INIT_BUSY is set from the reset on, because the first read after the
  // release can transfer before the clear's first cycle has been counted.
  logic init_done;
  logic all_docks_idle;

  assign all_docks_idle = &dock_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      init_busy <= 1'b1;
    end else begin
      init_done <= init_done | all_docks_idle;
      init_busy <= ~(init_done | all_docks_idle);
    end
  end

  // SWEEP SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    RUNNING
  } state_t;

  state_t state;
  logic   accept;
  logic   reject;
  logic   drained;
  logic   done;

  assign accept = command & (state == IDLE);
  assign reject = command & (state != IDLE);
  assign drained = (state == PENDING) & ingress_idle & all_docks_idle;

  // The dock flags are one cycle behind sweep_start, so the first running
  // cycle never ends the sweep.
  assign done = (state == RUNNING) & ~sweep_start & (&dock_sweep_idle) & hard_arb_idle & log_arb_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= drained;
      if (accept) begin
        state <= PENDING;
      end else if (drained) begin
        state <= RUNNING;
      end else if (done) begin
        state <= IDLE;
      end
    end
  end

  assign ingress_open = init_done & (state == IDLE) & ~command;
  assign sweep_pending = state == PENDING;
  assign sweep_running = state == RUNNING;

  // SHADOWS
  logic shadow_clk;

  wfl_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_id <= 20'd0;
      sweep_hard_mask <= 8'h3F;
      sweep_ret_mask <= 8'h3E;
      sweep_dist_mask <= 8'hC0;
      sweep_set_id <= 20'd0;
    end else begin
      set_id <= set_id + 20'd1;
      sweep_hard_mask <= hard_mask;
      sweep_ret_mask <= ret_mask;
      sweep_dist_mask <= dist_mask;
      sweep_set_id <= set_id;
    end
  end

  // EVENT INPUTS
  // Registered here, at the far end of their routes.
  logic       parity_event;
  logic [3:0][1:0] overflow_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_event <= 1'b0;
      overflow_event <= '0;
    end else begin
      parity_event <= parity_drop;
      overflow_event <= overflow;
    end
  end

  // STICKY EVENTS
  // A clear and an event in the same cycle leave the event set.
  logic [7:0] event_set;
  logic [7:0] event_clear;

  assign event_set = {|overflow_event[3], |overflow_event[2], |overflow_event[1], |overflow_event[0],
                      1'b0, parity_event, reject, done};
  assign event_clear = clear ? clear_copy_bits : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= 8'd0;
    end else begin
      events <= event_set | (events & ~event_clear);
    end
  end

  // COUNTS
  logic parity_clk;

  wfl_clock_gate u_parity_gate (
    .clk         (clk),
    .enable      (event_clear[2] | (parity_event & (parity_count != 16'hFFFF))),
    .test_enable (scan_en),
    .gated_clk   (parity_clk)
  );

  always_ff @(posedge parity_clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_count <= 16'd0;
    end else if (event_clear[2]) begin
      parity_count <= 16'(parity_event);
    end else begin
      parity_count <= parity_count + 16'd1;
    end
  end

  // A clear in a cycle with drops leaves that cycle's drops.
  for (genvar n = 0; n < 4; n++) begin : g_overflow
    logic        overflow_clk;
    logic [15:0] value;
    logic [16:0] sum;

    assign sum = 17'(value) + 17'(overflow_event[n]);

    wfl_clock_gate u_overflow_gate (
      .clk         (clk),
      .enable      (event_clear[4 + n] | ((overflow_event[n] != 2'd0) & (value != 16'hFFFF))),
      .test_enable (scan_en),
      .gated_clk   (overflow_clk)
    );

    always_ff @(posedge overflow_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else if (event_clear[4 + n]) begin
        value <= 16'(overflow_event[n]);
      end else begin
        value <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end

    assign overflow_count[n] = value;
  end

  // CHECKS
  always_comb begin
    if (rst_n) begin
      assert final (!(accept && drained));
    end
  end

endmodule
