`timescale 1ns/1ps

module wfl_tb;
  import wfl_bench::*;

  wfl_pins pins ();
  logic [19:0] scan_out;
  testbench bench;

  wfl_top dut (
    .clk           (pins.clk),
    .rst_n         (pins.rst_n),
    .axi_clk       (pins.axi_clk),
    .axi_rst_n     (pins.axi_rst_n),
    .in_valid      (pins.in_valid),
    .in_data       (pins.in_data),
    .in_ready      (pins.in_ready),
    .hf_valid      (pins.hf_valid),
    .hf_data       (pins.hf_data),
    .hf_ready      (pins.hf_ready),
    .hl_valid      (pins.hl_valid),
    .hl_data       (pins.hl_data),
    .hl_ready      (pins.hl_ready),
    .s_axi_awaddr  (pins.s_axi_awaddr),
    .s_axi_awvalid (pins.s_axi_awvalid),
    .s_axi_awready (pins.s_axi_awready),
    .s_axi_wdata   (pins.s_axi_wdata),
    .s_axi_wstrb   (pins.s_axi_wstrb),
    .s_axi_wvalid  (pins.s_axi_wvalid),
    .s_axi_wready  (pins.s_axi_wready),
    .s_axi_bresp   (pins.s_axi_bresp),
    .s_axi_bvalid  (pins.s_axi_bvalid),
    .s_axi_bready  (pins.s_axi_bready),
    .s_axi_araddr  (pins.s_axi_araddr),
    .s_axi_arvalid (pins.s_axi_arvalid),
    .s_axi_arready (pins.s_axi_arready),
    .s_axi_rdata   (pins.s_axi_rdata),
    .s_axi_rresp   (pins.s_axi_rresp),
    .s_axi_rvalid  (pins.s_axi_rvalid),
    .s_axi_rready  (pins.s_axi_rready),
    .scan_en       (pins.scan_en),
    .test_mode     (pins.test_mode),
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
