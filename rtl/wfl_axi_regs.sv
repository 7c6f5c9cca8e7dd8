// AXI4-Lite slave and register file on the AXI clock.
module wfl_axi_regs (
  input  logic             axi_clk,
  input  logic             axi_rst_n,        // synchronized AXI reset
  input  logic             response_rst_n,   // AXI reset from the pin's fall
  input  logic             core_axi_rst_n,   // AXI-domain copy of the core reset
  input  logic             core_rst_n,       // core reset, one axi_clk edge later
  input  logic             scan_en,

  // AXI4-Lite slave
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]      s_axi_awaddr,     // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      s_axi_wdata,      // every register lies in byte 0
  input  logic [3:0]       s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]      s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,

  // commands and masks for the core domain
  output logic             sweep_toggle,
  output logic             clear_toggle,
  output logic [7:0]       clear_bits,
  output logic [7:0]       hard_mask,
  output logic [7:0]       ret_mask,
  output logic [7:0]       dist_mask,

  // core-domain state, read directly
  input  logic             sweep_pending,
  input  logic             sweep_running,
  input  logic             init_busy,
  input  logic [7:0]       events,
  input  logic [19:0]      set_id,
  input  logic [15:0]      parity_count,
  input  logic [3:0][15:0] overflow_count,
  output logic [5:0]       class_index,
  input  logic [15:0]      class_count,
  input  logic [9:0]       hard_level,       // results held in each queue
  input  logic [9:0]       log_level
);

  localparam logic [31:0] ID_VALUE = 32'h5746_4C01;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [7:0]  EVENT_BITS = 8'hF7;

  // PORT REGISTERS
  // The address and data pins are held by the master while valid is high, so
  // these registers hold the values of the transfer by the time ready rises.
  // The sample right after a transfer is dropped, because a master may take
  // one cycle to lower valid. The write registers skip the transfer edge, so
  // they still hold the transfer at the next edge, where the commands load.
  logic        write_taken;
  logic        read_taken;
  logic        aw_valid;
  logic        w_valid;
  logic        ar_valid;
  logic [11:2] aw_addr;
  logic [7:0]  w_data;
  logic        w_strb;
  logic [11:2] ar_addr;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      ar_valid <= 1'b0;
    end else begin
      aw_valid <= s_axi_awvalid & ~write_taken;
      w_valid <= s_axi_wvalid & ~write_taken;
      ar_valid <= s_axi_arvalid & ~read_taken;
    end
  end

  logic aw_clk;
  logic w_clk;
  logic ar_clk;
  logic write_ready;

  wfl_clock_gate u_aw_gate (
    .clk         (axi_clk),
    .enable      (s_axi_awvalid & ~write_ready),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  wfl_clock_gate u_w_gate (
    .clk         (axi_clk),
    .enable      (s_axi_wvalid & ~write_ready),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  wfl_clock_gate u_ar_gate (
    .clk         (axi_clk),
    .enable      (s_axi_arvalid),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= s_axi_awaddr[11:2];
  end

  always_ff @(posedge w_clk) begin
    w_data <= s_axi_wdata[7:0];
    w_strb <= s_axi_wstrb[0];
  end

  always_ff @(posedge ar_clk) begin
    ar_addr <= s_axi_araddr[11:2];
  end

  // WRITE CHANNEL
  // awready and wready are one register, high for one cycle.
  logic write_take;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign write_take = write_ready & s_axi_awvalid & s_axi_wvalid;

  // The core reset stops the channels through the next value rather than the
  // clear, so a ready that the master has already seen is always answered.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= core_axi_rst_n & aw_valid & w_valid & ~write_ready & ~write_taken & ~s_axi_bvalid;
    end
  end

  // WRITE DECODE
  // Only CMD, EVENTS and the three masks take writes. A write to a read-only
  // register gets SLVERR like an address outside the map, whatever its
  // strobes, and changes nothing.
  logic [9:0] write_word;
  logic       write_mapped;
  logic       write_low_byte;

  assign write_word = aw_addr;
  assign write_low_byte = write_take & w_strb;

  always_comb begin
    case (write_word)
      10'h001, 10'h003, 10'h004, 10'h005, 10'h006: begin
        write_mapped = 1'b1;
      end
      default: begin
        write_mapped = 1'b0;
      end
    endcase
  end

  // WRITE RESPONSE
  // AXI requires bvalid and rvalid low while the pin is low, so they clear at
  // its fall. write_taken and read_taken keep the synchronized reset, so a
  // command whose write transferred just before the fall still loads.
  always_ff @(posedge axi_clk or negedge response_rst_n) begin
    if (!response_rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= write_take | (s_axi_bvalid & ~s_axi_bready);
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_taken <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      write_taken <= write_take;
      if (write_take) begin
        s_axi_bresp <= write_mapped ? OKAY : SLVERR;
      end
    end
  end

  // MASKS
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      hard_mask <= 8'h3F;
      ret_mask <= 8'h3E;
      dist_mask <= 8'hC0;
    end else if (write_low_byte) begin
      if (write_word == 10'h004) begin
        hard_mask <= w_data;
      end
      if (write_word == 10'h005) begin
        ret_mask <= w_data;
      end
      if (write_word == 10'h006) begin
        dist_mask <= w_data;
      end
    end
  end

  // COMMAND TOGGLES
  // Only the core reset clears these, so an AXI reset alone never looks like
  // a command and a core reset leaves them equal to their core-side copies.
  // They load one edge after the transfer, from registers that a reset changes
  // only at an edge. A master's valid that its own reset lowers at the transfer
  // edge can then upset write_taken alone, which settles within the cycle.
  always_ff @(posedge axi_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_toggle <= 1'b0;
      clear_toggle <= 1'b0;
      clear_bits <= 8'd0;
    end else if (write_taken & w_strb) begin
      if (write_word == 10'h001 && w_data[0]) begin
        sweep_toggle <= ~sweep_toggle;
      end
      if (write_word == 10'h003) begin
        clear_toggle <= ~clear_toggle;
        clear_bits <= w_data & EVENT_BITS;
      end
    end
  end

  // READ CHANNEL
  logic read_ready;
  logic read_take;

  assign s_axi_arready = read_ready;
  assign read_take = read_ready & s_axi_arvalid;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= core_axi_rst_n & ar_valid & ~read_ready & ~read_taken & ~s_axi_rvalid;
    end
  end

  // READ MULTIPLEXER
  // The address is in its register from the cycle in which arready is high,
  // so the data is read then and leaves with rvalid at the transfer edge.
  // The queue levels join at the output of the other registers' multiplexer,
  // which is kept as a net, so that the ECO adds one term to each bit and
  // leaves the routed multiplexer of release 2.0 in place.
  logic [9:0]  read_word;
  (* keep *) logic [31:0] register_value;
  logic        register_mapped;
  logic        level_read;
  logic [31:0] read_value;
  logic        read_mapped;

  assign read_word = ar_addr;
  assign class_index = ar_addr[7:2];

  always_comb begin
    register_value = 32'd0;
    register_mapped = 1'b1;
    case (read_word)
      10'h000: register_value = ID_VALUE;
      10'h001: register_value = 32'd0;
      10'h002: register_value = {29'd0, init_busy, sweep_running, sweep_pending};
      10'h003: register_value = {24'd0, events};
      10'h004: register_value = {24'd0, hard_mask};
      10'h005: register_value = {24'd0, ret_mask};
      10'h006: register_value = {24'd0, dist_mask};
      10'h007: register_value = {12'd0, set_id};
      10'h008: register_value = {16'd0, parity_count};
      10'h00C, 10'h00D, 10'h00E, 10'h00F: register_value = {16'd0, overflow_count[ar_addr[3:2]]};
      default: begin
        if (ar_addr[11:8] == 4'h1) begin
          register_value = {16'd0, class_count};
        end else begin
          register_mapped = 1'b0;
        end
      end
    endcase
  end

  assign level_read = read_word == 10'h009;
  assign read_value = register_value | (level_read ? {6'd0, log_level, 6'd0, hard_level} : 32'd0);
  assign read_mapped = register_mapped | level_read;

  // READ RESPONSE
  always_ff @(posedge axi_clk or negedge response_rst_n) begin
    if (!response_rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_rvalid <= read_take | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read_take;
    end
  end

  logic read_clk;

  wfl_clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_rresp <= read_mapped ? OKAY : SLVERR;
      s_axi_rdata <= read_value;
    end
  end

endmodule
