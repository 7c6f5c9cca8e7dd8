// Top level of the fail logger: ingress, four partitions with their docks, result queues and registers.
module wfl_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // ingress
  input  logic        in_valid,
  input  logic [95:0] in_data,
  output logic        in_ready,

  // hard-fail queue
  output logic        hf_valid,
  output logic [63:0] hf_data,
  input  logic        hf_ready,

  // host log
  output logic        hl_valid,
  output logic [63:0] hl_data,
  input  logic        hl_ready,

  // AXI4-Lite slave
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // RESETS
  // The core reset follows its AXI-domain copy by two clk edges. The register
  // file takes its last transfer at the first axi_clk edge after the copy
  // asserts, so that read samples the core registers before they reset.
  logic core_rst_n;
  logic axi_domain_rst_n;
  logic axi_response_rst_n;
  logic core_rst_axi_n;

  wfl_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_rst_n (axi_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (axi_domain_rst_n),
    .rst_early_n (axi_response_rst_n)
  );

  wfl_reset_sync u_core_axi_reset_sync (
    .clk        (axi_clk),
    .rst_n      (rst_n),
    .test_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_axi_n),
    .rst_early_n ()
  );

  wfl_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (core_rst_axi_n),
    .test_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n),
    .rst_early_n ()
  );

  // INGRESS
  logic        ingress_open;
  logic        ingress_idle;
  logic        parity_drop;
  logic [3:0]  dock_in_valid;
  logic [95:0] dock_in_data;
  logic [3:0]  dock_credit;

  wfl_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .open        (ingress_open),
    .dock_valid  (dock_in_valid),
    .dock_data   (dock_in_data),
    .dock_credit (dock_credit),
    .parity_drop (parity_drop),
    .idle        (ingress_idle)
  );

  // SWEEP SHADOWS
  logic        sweep_start;
  logic [7:0]  sweep_hard_mask;
  logic [7:0]  sweep_ret_mask;
  logic [7:0]  sweep_dist_mask;
  logic [19:0] sweep_set_id;

  // PARTITIONS AND DOCKS
  logic [3:0]       dock_idle;
  logic [3:0]       dock_sweep_idle;
  logic [3:0][1:0]  dock_overflow;
  logic [3:0]       band_valid;
  logic [3:0]       band_log;
  logic [3:0][63:0] band_data;
  logic [3:0]       hard_grant;
  logic [3:0]       log_grant;

  logic [3:0]       part_clk_en;
  logic [3:0]       part_rec_valid;
  logic [3:0][95:0] part_rec_data;
  logic [3:0]       part_rec_ready;
  logic [3:0]       part_hard_valid;
  logic [3:0][63:0] part_hard_data;
  logic [3:0]       part_hard_ready;
  logic [3:0]       part_log_valid;
  logic [3:0][63:0] part_log_data;
  logic [3:0]       part_log_ready;
  logic [3:0][7:0]  part_hard_mask;
  logic [3:0][7:0]  part_ret_mask;
  logic [3:0][7:0]  part_dist_mask;
  logic [3:0][19:0] part_set_id;
  logic [3:0]       part_sweep;
  logic [3:0]       part_busy;
  logic [3:0]       part_sweeping;
  logic [3:0][1:0]  part_overflow;

  wfl_dock u_dock0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .in_valid          (dock_in_valid[0]),
    .in_data           (dock_in_data),
    .credit            (dock_credit[0]),
    .clk_en            (part_clk_en[0]),
    .rec_valid         (part_rec_valid[0]),
    .rec_data          (part_rec_data[0]),
    .rec_ready         (part_rec_ready[0]),
    .hard_valid        (part_hard_valid[0]),
    .hard_data         (part_hard_data[0]),
    .hard_ready        (part_hard_ready[0]),
    .log_valid         (part_log_valid[0]),
    .log_data          (part_log_data[0]),
    .log_ready         (part_log_ready[0]),
    .cfg_hard_mask     (part_hard_mask[0]),
    .cfg_ret_mask      (part_ret_mask[0]),
    .cfg_dist_mask     (part_dist_mask[0]),
    .cfg_set_id        (part_set_id[0]),
    .cfg_sweep         (part_sweep[0]),
    .sts_busy          (part_busy[0]),
    .sts_sweep         (part_sweeping[0]),
    .sts_overflow      (part_overflow[0]),
    .band_valid        (band_valid[0]),
    .band_log          (band_log[0]),
    .band_data         (band_data[0]),
    .hard_credit       (hard_grant[0]),
    .log_credit        (log_grant[0]),
    .sweep_start       (sweep_start),
    .sweep_hard_mask   (sweep_hard_mask),
    .sweep_ret_mask    (sweep_ret_mask),
    .sweep_dist_mask   (sweep_dist_mask),
    .sweep_set_id      (sweep_set_id),
    .idle              (dock_idle[0]),
    .sweep_idle        (dock_sweep_idle[0]),
    .overflow          (dock_overflow[0])
  );

  wfl_dock u_dock1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .in_valid          (dock_in_valid[1]),
    .in_data           (dock_in_data),
    .credit            (dock_credit[1]),
    .clk_en            (part_clk_en[1]),
    .rec_valid         (part_rec_valid[1]),
    .rec_data          (part_rec_data[1]),
    .rec_ready         (part_rec_ready[1]),
    .hard_valid        (part_hard_valid[1]),
    .hard_data         (part_hard_data[1]),
    .hard_ready        (part_hard_ready[1]),
    .log_valid         (part_log_valid[1]),
    .log_data          (part_log_data[1]),
    .log_ready         (part_log_ready[1]),
    .cfg_hard_mask     (part_hard_mask[1]),
    .cfg_ret_mask      (part_ret_mask[1]),
    .cfg_dist_mask     (part_dist_mask[1]),
    .cfg_set_id        (part_set_id[1]),
    .cfg_sweep         (part_sweep[1]),
    .sts_busy          (part_busy[1]),
    .sts_sweep         (part_sweeping[1]),
    .sts_overflow      (part_overflow[1]),
    .band_valid        (band_valid[1]),
    .band_log          (band_log[1]),
    .band_data         (band_data[1]),
    .hard_credit       (hard_grant[1]),
    .log_credit        (log_grant[1]),
    .sweep_start       (sweep_start),
    .sweep_hard_mask   (sweep_hard_mask),
    .sweep_ret_mask    (sweep_ret_mask),
    .sweep_dist_mask   (sweep_dist_mask),
    .sweep_set_id      (sweep_set_id),
    .idle              (dock_idle[1]),
    .sweep_idle        (dock_sweep_idle[1]),
    .overflow          (dock_overflow[1])
  );

  wfl_dock u_dock2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .in_valid          (dock_in_valid[2]),
    .in_data           (dock_in_data),
    .credit            (dock_credit[2]),
    .clk_en            (part_clk_en[2]),
    .rec_valid         (part_rec_valid[2]),
    .rec_data          (part_rec_data[2]),
    .rec_ready         (part_rec_ready[2]),
    .hard_valid        (part_hard_valid[2]),
    .hard_data         (part_hard_data[2]),
    .hard_ready        (part_hard_ready[2]),
    .log_valid         (part_log_valid[2]),
    .log_data          (part_log_data[2]),
    .log_ready         (part_log_ready[2]),
    .cfg_hard_mask     (part_hard_mask[2]),
    .cfg_ret_mask      (part_ret_mask[2]),
    .cfg_dist_mask     (part_dist_mask[2]),
    .cfg_set_id        (part_set_id[2]),
    .cfg_sweep         (part_sweep[2]),
    .sts_busy          (part_busy[2]),
    .sts_sweep         (part_sweeping[2]),
    .sts_overflow      (part_overflow[2]),
    .band_valid        (band_valid[2]),
    .band_log          (band_log[2]),
    .band_data         (band_data[2]),
    .hard_credit       (hard_grant[2]),
    .log_credit        (log_grant[2]),
    .sweep_start       (sweep_start),
    .sweep_hard_mask   (sweep_hard_mask),
    .sweep_ret_mask    (sweep_ret_mask),
    .sweep_dist_mask   (sweep_dist_mask),
    .sweep_set_id      (sweep_set_id),
    .idle              (dock_idle[2]),
    .sweep_idle        (dock_sweep_idle[2]),
    .overflow          (dock_overflow[2])
  );

  wfl_dock u_dock3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .in_valid          (dock_in_valid[3]),
    .in_data           (dock_in_data),
    .credit            (dock_credit[3]),
    .clk_en            (part_clk_en[3]),
    .rec_valid         (part_rec_valid[3]),
    .rec_data          (part_rec_data[3]),
    .rec_ready         (part_rec_ready[3]),
    .hard_valid        (part_hard_valid[3]),
    .hard_data         (part_hard_data[3]),
    .hard_ready        (part_hard_ready[3]),
    .log_valid         (part_log_valid[3]),
    .log_data          (part_log_data[3]),
    .log_ready         (part_log_ready[3]),
    .cfg_hard_mask     (part_hard_mask[3]),
    .cfg_ret_mask      (part_ret_mask[3]),
    .cfg_dist_mask     (part_dist_mask[3]),
    .cfg_set_id        (part_set_id[3]),
    .cfg_sweep         (part_sweep[3]),
    .sts_busy          (part_busy[3]),
    .sts_sweep         (part_sweeping[3]),
    .sts_overflow      (part_overflow[3]),
    .band_valid        (band_valid[3]),
    .band_log          (band_log[3]),
    .band_data         (band_data[3]),
    .hard_credit       (hard_grant[3]),
    .log_credit        (log_grant[3]),
    .sweep_start       (sweep_start),
    .sweep_hard_mask   (sweep_hard_mask),
    .sweep_ret_mask    (sweep_ret_mask),
    .sweep_dist_mask   (sweep_dist_mask),
    .sweep_set_id      (sweep_set_id),
    .idle              (dock_idle[3]),
    .sweep_idle        (dock_sweep_idle[3]),
    .overflow          (dock_overflow[3])
  );

  wfl_part u_part0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clk_en        (part_clk_en[0]),
    .rec_valid     (part_rec_valid[0]),
    .rec_data      (part_rec_data[0]),
    .rec_ready     (part_rec_ready[0]),
    .hard_valid    (part_hard_valid[0]),
    .hard_data     (part_hard_data[0]),
    .hard_ready    (part_hard_ready[0]),
    .log_valid     (part_log_valid[0]),
    .log_data      (part_log_data[0]),
    .log_ready     (part_log_ready[0]),
    .part_id       (2'd0),
    .cfg_hard_mask (part_hard_mask[0]),
    .cfg_ret_mask  (part_ret_mask[0]),
    .cfg_dist_mask (part_dist_mask[0]),
    .cfg_set_id    (part_set_id[0]),
    .cfg_sweep     (part_sweep[0]),
    .sts_busy      (part_busy[0]),
    .sts_sweep     (part_sweeping[0]),
    .sts_overflow  (part_overflow[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  wfl_part u_part1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clk_en        (part_clk_en[1]),
    .rec_valid     (part_rec_valid[1]),
    .rec_data      (part_rec_data[1]),
    .rec_ready     (part_rec_ready[1]),
    .hard_valid    (part_hard_valid[1]),
    .hard_data     (part_hard_data[1]),
    .hard_ready    (part_hard_ready[1]),
    .log_valid     (part_log_valid[1]),
    .log_data      (part_log_data[1]),
    .log_ready     (part_log_ready[1]),
    .part_id       (2'd1),
    .cfg_hard_mask (part_hard_mask[1]),
    .cfg_ret_mask  (part_ret_mask[1]),
    .cfg_dist_mask (part_dist_mask[1]),
    .cfg_set_id    (part_set_id[1]),
    .cfg_sweep     (part_sweep[1]),
    .sts_busy      (part_busy[1]),
    .sts_sweep     (part_sweeping[1]),
    .sts_overflow  (part_overflow[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  wfl_part u_part2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clk_en        (part_clk_en[2]),
    .rec_valid     (part_rec_valid[2]),
    .rec_data      (part_rec_data[2]),
    .rec_ready     (part_rec_ready[2]),
    .hard_valid    (part_hard_valid[2]),
    .hard_data     (part_hard_data[2]),
    .hard_ready    (part_hard_ready[2]),
    .log_valid     (part_log_valid[2]),
    .log_data      (part_log_data[2]),
    .log_ready     (part_log_ready[2]),
    .part_id       (2'd2),
    .cfg_hard_mask (part_hard_mask[2]),
    .cfg_ret_mask  (part_ret_mask[2]),
    .cfg_dist_mask (part_dist_mask[2]),
    .cfg_set_id    (part_set_id[2]),
    .cfg_sweep     (part_sweep[2]),
    .sts_busy      (part_busy[2]),
    .sts_sweep     (part_sweeping[2]),
    .sts_overflow  (part_overflow[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  wfl_part u_part3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clk_en        (part_clk_en[3]),
    .rec_valid     (part_rec_valid[3]),
    .rec_data      (part_rec_data[3]),
    .rec_ready     (part_rec_ready[3]),
    .hard_valid    (part_hard_valid[3]),
    .hard_data     (part_hard_data[3]),
    .hard_ready    (part_hard_ready[3]),
    .log_valid     (part_log_valid[3]),
    .log_data      (part_log_data[3]),
    .log_ready     (part_log_ready[3]),
    .part_id       (2'd3),
    .cfg_hard_mask (part_hard_mask[3]),
    .cfg_ret_mask  (part_ret_mask[3]),
    .cfg_dist_mask (part_dist_mask[3]),
    .cfg_set_id    (part_set_id[3]),
    .cfg_sweep     (part_sweep[3]),
    .sts_busy      (part_busy[3]),
    .sts_sweep     (part_sweeping[3]),
    .sts_overflow  (part_overflow[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // RESULT ARBITERS
  logic        hard_push_valid;
  logic [63:0] hard_push_data;
  logic        hard_slot_free;
  logic        hard_arb_idle;
  logic        log_push_valid;
  logic [63:0] log_push_data;
  logic        log_slot_free;
  logic        log_arb_idle;
  logic [9:0]  hard_level;
  logic [9:0]  log_level;

  wfl_result_arb #(
    .LOG (1'b0)
  ) u_hf_arb (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .band_valid   (band_valid),
    .band_log     (band_log),
    .band_data    (band_data),
    .grant        (hard_grant),
    .push_valid   (hard_push_valid),
    .push_data    (hard_push_data),
    .slot_free    (hard_slot_free),
    .idle         (hard_arb_idle)
  );

  wfl_result_arb #(
    .LOG (1'b1)
  ) u_hl_arb (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .band_valid   (band_valid),
    .band_log     (band_log),
    .band_data    (band_data),
    .grant        (log_grant),
    .push_valid   (log_push_valid),
    .push_data    (log_push_data),
    .slot_free    (log_slot_free),
    .idle         (log_arb_idle)
  );

  // QUEUES
  wfl_queue u_hf_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push_valid (hard_push_valid),
    .push_data  (hard_push_data),
    .slot_free  (hard_slot_free),
    .out_valid  (hf_valid),
    .out_data   (hf_data),
    .out_ready  (hf_ready),
    .level      (hard_level)
  );

  wfl_queue u_hl_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push_valid (log_push_valid),
    .push_data  (log_push_data),
    .slot_free  (log_slot_free),
    .out_valid  (hl_valid),
    .out_data   (hl_data),
    .out_ready  (hl_ready),
    .level      (log_level)
  );

  // CLASS COUNTS
  logic [5:0]  class_index;
  logic [15:0] class_count;

  wfl_class_count u_class_count (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .clear      (sweep_start),
    .hard_push  (hard_push_valid),
    .hard_field (hard_push_data[43:38]),
    .log_push   (log_push_valid),
    .log_field  (log_push_data[43:38]),
    .read_index (class_index),
    .read_count (class_count)
  );

  // REGISTERS
  logic             sweep_toggle;
  logic             clear_toggle;
  logic [7:0]       clear_bits;
  logic [7:0]       hard_mask;
  logic [7:0]       ret_mask;
  logic [7:0]       dist_mask;
  logic             sweep_pending;
  logic             sweep_running;
  logic             init_busy;
  logic [7:0]       events;
  logic [19:0]      set_id;
  logic [15:0]      parity_count;
  logic [3:0][15:0] overflow_count;

  wfl_axi_regs u_axi_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_domain_rst_n),
    .response_rst_n (axi_response_rst_n),
    .core_axi_rst_n (core_rst_axi_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .sweep_toggle   (sweep_toggle),
    .clear_toggle   (clear_toggle),
    .clear_bits     (clear_bits),
    .hard_mask      (hard_mask),
    .ret_mask       (ret_mask),
    .dist_mask      (dist_mask),
    .sweep_pending  (sweep_pending),
    .sweep_running  (sweep_running),
    .init_busy      (init_busy),
    .events         (events),
    .set_id         (set_id),
    .parity_count   (parity_count),
    .overflow_count (overflow_count),
    .class_index    (class_index),
    .class_count    (class_count),
    .hard_level     (hard_level),
    .log_level      (log_level)
  );

  // SWEEP CONTROL
  wfl_sweep_ctrl u_sweep_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sweep_toggle    (sweep_toggle),
    .clear_toggle    (clear_toggle),
    .clear_bits      (clear_bits),
    .hard_mask       (hard_mask),
    .ret_mask        (ret_mask),
    .dist_mask       (dist_mask),
    .ingress_idle    (ingress_idle),
    .dock_idle       (dock_idle),
    .dock_sweep_idle (dock_sweep_idle),
    .hard_arb_idle   (hard_arb_idle),
    .log_arb_idle    (log_arb_idle),
    .ingress_open    (ingress_open),
    .sweep_start     (sweep_start),
    .sweep_hard_mask (sweep_hard_mask),
    .sweep_ret_mask  (sweep_ret_mask),
    .sweep_dist_mask (sweep_dist_mask),
    .sweep_set_id    (sweep_set_id),
    .parity_drop     (parity_drop),
    .overflow        (dock_overflow),
    .sweep_pending   (sweep_pending),
    .sweep_running   (sweep_running),
    .init_busy       (init_busy),
    .events          (events),
    .set_id          (set_id),
    .parity_count    (parity_count),
    .overflow_count  (overflow_count)
  );

  // TOP CHAINS
  // The chains of the top's own flip-flops are stitched in the layout.
  assign scan_out[19:16] = scan_in[19:16];

endmodule
