// Record port register and two-entry skid buffer with a registered ready.
module wfl_rec_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_valid,
  input  logic [92:0] rec_data,
  output logic        rec_ready,
  input  logic        hold,         // clear or sweep
  output logic        out_valid,
  output logic [92:0] out_data,
  input  logic        out_ready,
  output logic        busy
);

  // PORT REGISTER
  logic        port_valid;
  logic [92:0] port_data;
  logic        accept;

  assign accept = rec_valid & rec_ready;

  // SKID BUFFER
  logic        head_valid;
  logic [92:0] head_data;
  logic        tail_valid;
  logic [92:0] tail_data;
  logic        pop;
  logic        push;

  assign pop = head_valid & out_ready;
  assign push = port_valid & (~tail_valid | pop);

  logic head_valid_next;
  logic tail_valid_next;
  logic port_valid_next;

  always_comb begin
    if (pop) begin
      head_valid_next = tail_valid | push;
      tail_valid_next = tail_valid & push;
    end else if (!head_valid) begin
      head_valid_next = push;
      tail_valid_next = 1'b0;
    end else begin
      head_valid_next = 1'b1;
      tail_valid_next = tail_valid | push;
    end
  end

  assign port_valid_next = accept | (port_valid & ~push);

  // Ready is set only while the three slots hold at most two records after
  // this edge, so the record taken in the next cycle always finds room.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      rec_ready <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      rec_ready <= ~hold & ~(tail_valid_next & port_valid_next);
    end
  end

  // The data loads whenever the port register is free or moving on, which
  // keeps rec_valid and rec_ready off the enables of the wide register.
  always_ff @(posedge clk) begin
    if (!port_valid || push) begin
      port_data <= rec_data;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && tail_valid) begin
      head_data <= tail_data;
    end else if (pop || !head_valid) begin
      head_data <= port_data;
    end
    if (tail_valid ? pop : (head_valid && !pop)) begin
      tail_data <= port_data;
    end
  end

  // OUTPUTS
  assign out_valid = head_valid;
  assign out_data = head_data;
  assign busy = port_valid | head_valid;

  // CHECKS
  always_comb begin
    if (rst_n) begin
      if (accept) begin
        assert final (!port_valid || push);
      end
    end
  end

endmodule
