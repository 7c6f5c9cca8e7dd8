`timescale 1ns/1ps

module wfl_tb;
  import wfl_bench::*;

  wfl_pins pins ();
  logic [19:0] scan_out;
  testbench bench;

  // DRIVEN INPUTS
  // The bench writes the pins from a class. Verilator then leaves a netlist's gates ahead of a clock
  // gate's latch unevaluated (a zero-delay netlist held awvalid & wvalid at 0), so every input reaches
  // the design through a register of this module, written in the same time step.
  logic rst_n_pin = 1'b0;
  logic axi_rst_n_pin = 1'b0;
  logic in_valid_pin = 1'b0;
  logic [95:0] in_data_pin = '0;
  logic hf_ready_pin = 1'b0;
  logic hl_ready_pin = 1'b0;
  logic [11:0] s_axi_awaddr_pin = '0;
  logic s_axi_awvalid_pin = 1'b0;
  logic [31:0] s_axi_wdata_pin = '0;
  logic [3:0] s_axi_wstrb_pin = '0;
  logic s_axi_wvalid_pin = 1'b0;
  logic s_axi_bready_pin = 1'b0;
  logic [11:0] s_axi_araddr_pin = '0;
  logic s_axi_arvalid_pin = 1'b0;
  logic s_axi_rready_pin = 1'b0;
  logic scan_en_pin = 1'b0;
  logic test_mode_pin = 1'b1;

  always @(pins.rst_n) rst_n_pin <= pins.rst_n;
  always @(pins.axi_rst_n) axi_rst_n_pin <= pins.axi_rst_n;
  always @(pins.in_valid) in_valid_pin <= pins.in_valid;
  always @(pins.in_data) in_data_pin <= pins.in_data;
  always @(pins.hf_ready) hf_ready_pin <= pins.hf_ready;
  always @(pins.hl_ready) hl_ready_pin <= pins.hl_ready;
  always @(pins.s_axi_awaddr) s_axi_awaddr_pin <= pins.s_axi_awaddr;
  always @(pins.s_axi_awvalid) s_axi_awvalid_pin <= pins.s_axi_awvalid;
  always @(pins.s_axi_wdata) s_axi_wdata_pin <= pins.s_axi_wdata;
  always @(pins.s_axi_wstrb) s_axi_wstrb_pin <= pins.s_axi_wstrb;
  always @(pins.s_axi_wvalid) s_axi_wvalid_pin <= pins.s_axi_wvalid;
  always @(pins.s_axi_bready) s_axi_bready_pin <= pins.s_axi_bready;
  always @(pins.s_axi_araddr) s_axi_araddr_pin <= pins.s_axi_araddr;
  always @(pins.s_axi_arvalid) s_axi_arvalid_pin <= pins.s_axi_arvalid;
  always @(pins.s_axi_rready) s_axi_rready_pin <= pins.s_axi_rready;
  always @(pins.scan_en) scan_en_pin <= pins.scan_en;
  always @(pins.test_mode) test_mode_pin <= pins.test_mode;

  wfl_top dut (
    .clk           (pins.clk),
    .rst_n         (rst_n_pin),
    .axi_clk       (pins.axi_clk),
    .axi_rst_n     (axi_rst_n_pin),
    .in_valid      (in_valid_pin),
    .in_data       (in_data_pin),
    .in_ready      (pins.in_ready),
    .hf_valid      (pins.hf_valid),
    .hf_data       (pins.hf_data),
    .hf_ready      (hf_ready_pin),
    .hl_valid      (pins.hl_valid),
    .hl_data       (pins.hl_data),
    .hl_ready      (hl_ready_pin),
    .s_axi_awaddr  (s_axi_awaddr_pin),
    .s_axi_awvalid (s_axi_awvalid_pin),
    .s_axi_awready (pins.s_axi_awready),
    .s_axi_wdata   (s_axi_wdata_pin),
    .s_axi_wstrb   (s_axi_wstrb_pin),
    .s_axi_wvalid  (s_axi_wvalid_pin),
    .s_axi_wready  (pins.s_axi_wready),
    .s_axi_bresp   (pins.s_axi_bresp),
    .s_axi_bvalid  (pins.s_axi_bvalid),
    .s_axi_bready  (s_axi_bready_pin),
    .s_axi_araddr  (s_axi_araddr_pin),
    .s_axi_arvalid (s_axi_arvalid_pin),
    .s_axi_arready (pins.s_axi_arready),
    .s_axi_rdata   (pins.s_axi_rdata),
    .s_axi_rresp   (pins.s_axi_rresp),
    .s_axi_rvalid  (pins.s_axi_rvalid),
    .s_axi_rready  (s_axi_rready_pin),
    .scan_en       (scan_en_pin),
    .test_mode     (test_mode_pin),
    .scan_in       (20'h0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Both clocks come from one count of half periods, so axi_clk rises on every second clk rising edge.
  initial begin
    real period, half;
    longint steps;
    if (!$value$plusargs("period_ns=%f", period)) period = 7.8125;
    half = period / 2.0;
    steps = 0;
    forever begin
      steps++;
      #(half * steps - $realtime);
      pins.clk = steps[0];
      if (steps[1:0] == 2'd1) pins.axi_clk = 1'b1;
      if (steps[1:0] == 2'd3) pins.axi_clk = 1'b0;
    end
  end

  initial begin
    bench = new(pins);
    bench.run();
  end

endmodule
