// Sweep and clear sequencer with the classifier and the two result ports.
module wfl_sweep #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             part_id,
  input  logic [7:0]             cfg_hard_mask,
  input  logic [7:0]             cfg_ret_mask,
  input  logic [7:0]             cfg_dist_mask,
  input  logic [19:0]            cfg_set_id,
  input  logic                   cfg_sweep,
  input  logic                   upstream_busy,  // records or updates in flight
  output logic                   hold,
  output logic                   flush,
  output logic [LANES-1:0]       mnt_valid,
  output logic                   mnt_read,
  output logic [8:0]             mnt_index,
  input  logic [LANES-1:0]       swp_valid,
  input  logic [LANES-1:0][8:0]  swp_index,
  input  logic [LANES-1:0][31:0] swp_way0,
  input  logic [LANES-1:0][31:0] swp_way1,
  output logic                   hard_valid,
  output logic [63:0]            hard_data,
  input  logic                   hard_ready,
  output logic                   log_valid,
  output logic [63:0]            log_data,
  input  logic                   log_ready,
  output logic                   sts_sweep,
  output logic                   busy
);

  localparam logic [9:0] LAST_SET = 10'(LANES * 512 - 1);
  localparam int         DEPTH = 4;

  // CONFIGURATION REGISTERS
  logic [7:0]  hard_mask;
  logic [7:0]  ret_mask;
  logic [7:0]  dist_mask;
  logic [19:0] set_id;
  logic        sweep_cmd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hard_mask <= 8'h00;
      ret_mask <= 8'h00;
      dist_mask <= 8'h00;
      set_id <= 20'd0;
      sweep_cmd <= 1'b0;
    end else begin
      hard_mask <= cfg_hard_mask;
      ret_mask <= cfg_ret_mask;
      dist_mask <= cfg_dist_mask;
      set_id <= cfg_set_id;
      sweep_cmd <= cfg_sweep;
    end
  end

  // SEQUENCER
  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    DRAIN,
    SCAN,
    FINISH
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       pending;         // command seen during the post-reset clear
  logic [9:0] count;           // {lane, set}
  logic [2:0] credit_used;     // sets read and not yet emitted
  logic       issue;
  logic       pop;
  logic       results_idle;

  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (count[8:0] == 9'd511) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (pending || sweep_cmd) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!upstream_busy) begin
          state_next = SCAN;
        end
      end
      SCAN: begin
        if (issue && count == LAST_SET) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (credit_used == 3'd0 && results_idle && !upstream_busy) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Up to DEPTH sets are between issue and emission, which covers the four
  // cycles from issue to the head of the set queue.
  assign issue = (state == SCAN) & ((credit_used != 3'(DEPTH)) | pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      pending <= 1'b0;
      count <= 10'd0;
      credit_used <= 3'd0;
      sts_sweep <= 1'b0;
    end else begin
      state <= state_next;
      if (state == IDLE) begin
        pending <= 1'b0;
      end else if (state == CLEAR && sweep_cmd) begin
        pending <= 1'b1;
      end
      if (state == CLEAR || issue) begin
        count <= count + 10'd1;
      end else if (state != SCAN) begin
        count <= 10'd0;
      end
      credit_used <= credit_used + 3'(issue) - 3'(pop);
      sts_sweep <= state_next == DRAIN || state_next == SCAN || state_next == FINISH;
    end
  end

  assign hold = (state != IDLE) | pending | sweep_cmd;
  assign flush = (state == DRAIN) & ~upstream_busy;

  // LANE ACCESS
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      mnt_valid[l] = (state == CLEAR) | (issue & (count[9] == l[0]));
    end
  end

  assign mnt_read = state == SCAN;
  assign mnt_index = count[8:0];

  // CLASSIFIER
  function automatic logic [1:0] classify(
    input logic [7:0] history,
    input logic [7:0] hard,
    input logic [7:0] retention,
    input logic [7:0] disturb
  );
    logic [7:0] kept;
    logic [7:0] from_lowest;
    kept = history & retention;
    from_lowest[0] = kept[0];
    for (int b = 1; b < 8; b++) begin
      from_lowest[b] = from_lowest[b-1] | kept[b];
    end
    if (hard != 8'h00 && (history & hard) == hard) begin
      classify = 2'd0;
    end else if ((history & ~retention) == 8'h00 && kept != 8'h00 && kept == (retention & from_lowest)) begin
      classify = 2'd1;
    end else if ((history & ~disturb) == 8'h00) begin
      classify = 2'd2;
    end else begin
      classify = 2'd3;
    end
  endfunction

  // SET QUEUE
  logic [8:0]  tap_index;
  logic [31:0] tap_word [2];
  logic        tap_valid;

  always_comb begin
    tap_valid = |swp_valid;
    tap_index = 9'd0;
    tap_word[0] = 32'd0;
    tap_word[1] = 32'd0;
    for (int l = 0; l < LANES; l++) begin
      tap_index = tap_index | ({9{swp_valid[l]}} & swp_index[l]);
      tap_word[0] = tap_word[0] | ({32{swp_valid[l]}} & swp_way0[l]);
      tap_word[1] = tap_word[1] | ({32{swp_valid[l]}} & swp_way1[l]);
    end
  end

  // The key is rebuilt from the tag and the set index.
  logic [1:0]  tap_cell_valid;
  logic [1:0]  tap_class [2];
  logic [31:0] tap_key [2];
  logic [7:0]  tap_history [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      tap_cell_valid[w] = tap_word[w][31];
      tap_key[w][31:9] = tap_word[w][30:8];
      tap_key[w][8:0] = tap_index ^ tap_word[w][16:8] ^ tap_word[w][25:17] ^ {4'b0, tap_word[w][30:26]};
      tap_history[w] = tap_word[w][7:0];
      tap_class[w] = classify(tap_word[w][7:0], hard_mask, ret_mask, dist_mask);
    end
  end

  logic [2:0]  wr_ptr;
  logic [2:0]  rd_ptr;
  logic [1:0]  queue_valid [DEPTH];
  logic [1:0]  queue_class [DEPTH][2];
  logic [31:0] queue_key [DEPTH][2];
  logic [7:0]  queue_history [DEPTH][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 3'd0;
      rd_ptr <= 3'd0;
    end else begin
      if (tap_valid) begin
        wr_ptr <= wr_ptr + 3'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      queue_valid[wr_ptr[1:0]] <= tap_cell_valid;
      queue_class[wr_ptr[1:0]] <= tap_class;
      queue_key[wr_ptr[1:0]] <= tap_key;
      queue_history[wr_ptr[1:0]] <= tap_history;
    end
  end

  // EMITTER
  logic        head_present;
  logic [1:0]  head_valid;
  logic        first_sent;      // way 0 of the head set has left
  logic        first_pending;
  logic        way;
  logic        any_pending;
  logic [1:0]  head_class;
  logic        to_hard;
  logic        room;
  logic        emit;
  logic        push_hard;
  logic        push_log;
  logic [63:0] result;
  logic        hard_skid_valid;
  logic        log_skid_valid;

  assign head_present = wr_ptr != rd_ptr;
  assign head_valid = queue_valid[rd_ptr[1:0]];
  assign first_pending = head_valid[0] & ~first_sent;
  assign way = ~first_pending;
  assign any_pending = first_pending | head_valid[1];
  assign head_class = queue_class[rd_ptr[1:0]][way];
  assign to_hard = head_class == 2'd0;
  assign room = to_hard ? ~hard_skid_valid : ~log_skid_valid;
  assign emit = head_present & any_pending & room;
  assign pop = head_present & (~any_pending | (emit & ~(first_pending & head_valid[1])));
  assign push_hard = emit & to_hard;
  assign push_log = emit & ~to_hard;
  assign result = {set_id, head_class, part_id, queue_key[rd_ptr[1:0]][way], queue_history[rd_ptr[1:0]][way]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sent <= 1'b0;
    end else if (pop) begin
      first_sent <= 1'b0;
    end else if (emit) begin
      first_sent <= 1'b1;
    end
  end

  // RESULT PORTS
  // The ready inputs only steer the hold of the port register and its skid
  // register, and the emitter waits for an empty skid register.
  logic        hard_load;
  logic        log_load;
  logic [63:0] hard_skid_data;
  logic [63:0] log_skid_data;

  assign hard_load = ~hard_valid | hard_ready;
  assign log_load = ~log_valid | log_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hard_valid <= 1'b0;
      hard_skid_valid <= 1'b0;
      log_valid <= 1'b0;
      log_skid_valid <= 1'b0;
    end else begin
      if (hard_load) begin
        hard_valid <= hard_skid_valid | push_hard;
        hard_skid_valid <= 1'b0;
      end else if (push_hard) begin
        hard_skid_valid <= 1'b1;
      end
      if (log_load) begin
        log_valid <= log_skid_valid | push_log;
        log_skid_valid <= 1'b0;
      end else if (push_log) begin
        log_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hard_load && (hard_skid_valid || push_hard)) begin
      hard_data <= hard_skid_valid ? hard_skid_data : result;
    end
    if (!hard_load && push_hard) begin
      hard_skid_data <= result;
    end
    if (log_load && (log_skid_valid || push_log)) begin
      log_data <= log_skid_valid ? log_skid_data : result;
    end
    if (!log_load && push_log) begin
      log_skid_data <= result;
    end
  end

  assign results_idle = ~(hard_valid | hard_skid_valid | log_valid | log_skid_valid | head_present);

  // STATUS
  assign busy = (state != IDLE) | pending | sweep_cmd | ~results_idle | (credit_used != 3'd0);

  // CHECKS
  always_comb begin
    if (rst_n) begin
      if (tap_valid) begin
        assert final ((wr_ptr - rd_ptr) != 3'(DEPTH));
      end
      assert final ((swp_valid & (swp_valid - 1'b1)) == '0);
    end
  end

endmodule
