// Result queue of 512 entries in two SRAMs, with an output stage of flip-flops.
module wfl_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        slot_free,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  output logic [9:0]  level                // results held, for the register file
);

  // WRITE SIDE
  logic [8:0] write_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 9'd0;
    end else if (push_valid) begin
      write_ptr <= write_ptr + 9'd1;
    end
  end

  // READ ISSUE
  // The read word stays on the macro pins until the next read, so the pins,
  // the capture register and the two output registers form a chain of four
  // places that each hold when the next one is full.
  logic [9:0]  stored;                     // written and not yet read
  logic [8:0]  read_ptr;
  logic        read_issue;
  logic        read_valid;                 // an unread word on the macro pins
  logic        capture_valid;
  logic        capture_load;
  logic        capture_move;
  logic        skid_valid;
  logic [63:0] read_data;
  logic [31:0] capture_low;
  logic [31:0] capture_high;
  logic [63:0] capture_data;
  logic [63:0] skid_data;

  assign capture_move = capture_valid & ~skid_valid;
  assign capture_load = read_valid & (~capture_valid | ~skid_valid);
  assign read_issue = (stored != 10'd0) & (~read_valid | capture_load);
  assign slot_free = capture_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 10'd0;
      read_ptr <= 9'd0;
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      stored <= stored + 10'(push_valid) - 10'(read_issue);
      if (read_issue) begin
        read_ptr <= read_ptr + 9'd1;
      end
      read_valid <= read_issue | (read_valid & ~capture_load);
      capture_valid <= capture_load | (capture_valid & ~capture_move);
    end
  end

  // MACROS
  wfl_sram_2p_512x32 u_sram_low (
    .clk     (clk),
    .rd_en   (read_issue),
    .rd_addr (read_ptr),
    .rd_data (read_data[31:0]),
    .wr_en   (push_valid),
    .wr_addr (write_ptr),
    .wr_data (push_data[31:0])
  );

  wfl_sram_2p_512x32 u_sram_high (
    .clk     (clk),
    .rd_en   (read_issue),
    .rd_addr (read_ptr),
    .rd_data (read_data[63:32]),
    .wr_en   (push_valid),
    .wr_addr (write_ptr),
    .wr_data (push_data[63:32])
  );

  // CAPTURE REGISTERS
  // The macro's clock-to-output leaves no room for a multiplexer before these
  // flops, so their load goes through clock gates, one beside each macro.
  logic capture_clk_low;
  logic capture_clk_high;

  wfl_clock_gate u_capture_gate_low (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk_low)
  );

  wfl_clock_gate u_capture_gate_high (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk_high)
  );

  always_ff @(posedge capture_clk_low) begin
    capture_low <= read_data[31:0];
  end

  always_ff @(posedge capture_clk_high) begin
    capture_high <= read_data[63:32];
  end

  assign capture_data = {capture_high, capture_low};

  // OUTPUT STAGE
  // The ready pin reaches only the valid bits and the load of the output
  // register. The capture register moves on while the skid register is free.
  logic out_load;

  assign out_load = (~out_valid | out_ready) & (skid_valid | capture_move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid & ~out_ready) | skid_valid | capture_move;
      skid_valid <= skid_valid ? ~out_ready : (capture_move & out_valid & ~out_ready);
    end
  end

  logic skid_clk;
  logic out_clk;

  wfl_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (capture_move),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  wfl_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= capture_data;
  end

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : capture_data;
  end

  // LEVEL
  // Results held from the cycle after the push until the transfer at the
  // port: the written words not yet read, the word on the macro pins and the
  // capture, skid and output registers. A full queue holds 512 + 2. The sum
  // is kept as a net so that synthesis ends it here, beside the output stage,
  // and only its ten bits run to the register file.
  (* keep *) logic [9:0] level_sum;

  assign level_sum = stored + 10'(read_valid) + 10'(capture_valid) + 10'(skid_valid) + 10'(out_valid);
  assign level = level_sum;

  // CHECKS
  always_comb begin
    if (rst_n) begin
      assert final (!(push_valid && stored == 10'd512));
      assert final (level <= 10'd514);
      assert final (!(skid_valid && !out_valid));
    end
  end

endmodule
