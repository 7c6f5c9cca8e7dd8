// Record ingress with parity check and steering to the dock of each bank group.
module wfl_ingress #(
  parameter int CREDITS = 2                // record slots of each dock
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [95:0] in_data,
  output logic        in_ready,
  input  logic        open,                // no clear, command or sweep holds the ingress
  output logic [3:0]  dock_valid,
  output logic [95:0] dock_data,
  input  logic [3:0]  dock_credit,         // one pulse per slot freed in a dock
  output logic        parity_drop,
  output logic        idle
);

  localparam int CW = $clog2(CREDITS + 1);

  // PORT REGISTERS
  // Two entries are written straight from the pins. With at most one of them
  // left after an edge, in_ready can be a register and still pass a record
  // every cycle.
  logic        arrive;
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [95:0] entry_0;
  logic [95:0] entry_1;

  logic        entry_clk_0;
  logic        entry_clk_1;

  assign arrive = in_valid & in_ready;

  wfl_clock_gate u_entry_gate_0 (
    .clk         (clk),
    .enable      (arrive & ~write_slot),
    .test_enable (scan_en),
    .gated_clk   (entry_clk_0)
  );

  wfl_clock_gate u_entry_gate_1 (
    .clk         (clk),
    .enable      (arrive & write_slot),
    .test_enable (scan_en),
    .gated_clk   (entry_clk_1)
  );

  always_ff @(posedge entry_clk_0) begin
    entry_0 <= in_data;
  end

  always_ff @(posedge entry_clk_1) begin
    entry_1 <= in_data;
  end

  // PARITY AND STEERING
  logic [95:0] head_data;
  logic        head_valid;
  logic        head_bad;
  logic [1:0]  head_group;
  logic        credit_ok;
  logic        depart;
  logic        deliver;

  logic [3:0][CW-1:0] credit_count;
  logic [3:0]         credit_return;

  // Each entry has its own parity tree, so the slot select comes last.
  assign head_data = read_slot ? entry_1 : entry_0;
  assign head_valid = count != 2'd0;
  assign head_bad = read_slot ? ^entry_1 : ^entry_0;
  assign head_group = read_slot ? entry_1[94:93] : entry_0[94:93];
  assign credit_ok = credit_count[head_group] != '0;
  assign depart = head_valid & (head_bad | credit_ok);
  assign deliver = depart & ~head_bad;

  assign count_next = count + 2'(arrive) - 2'(depart);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      in_ready <= 1'b0;
      parity_drop <= 1'b0;
      idle <= 1'b0;
    end else begin
      count <= count_next;
      write_slot <= write_slot ^ arrive;
      read_slot <= read_slot ^ depart;
      in_ready <= open & (count_next != 2'd2);
      parity_drop <= depart & head_bad;
      idle <= (count == 2'd0) & ~arrive;
    end
  end

  // CREDITS
  // The returns are registered here, at the far end of their route from the docks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 4'd0;
      credit_count <= {4{CW'(CREDITS)}};
    end else begin
      credit_return <= dock_credit;
      for (int d = 0; d < 4; d++) begin
        credit_count[d] <= credit_count[d] - CW'(deliver && head_group == 2'(d)) + CW'(credit_return[d]);
      end
    end
  end

  // DOCK REGISTERS
  // One data register feeds all four docks, and only the valid bits are steered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dock_valid <= 4'd0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        dock_valid[d] <= deliver && head_group == 2'(d);
      end
    end
  end

  logic dock_clk;

  wfl_clock_gate u_dock_gate (
    .clk         (clk),
    .enable      (deliver),
    .test_enable (scan_en),
    .gated_clk   (dock_clk)
  );

  always_ff @(posedge dock_clk) begin
    dock_data <= head_data;
  end

  // CHECKS
  always_comb begin
    if (rst_n) begin
      assert final (!(arrive && count == 2'd2));
    end
  end

endmodule
