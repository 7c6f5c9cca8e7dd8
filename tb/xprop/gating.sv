`timescale 1ns/1ps

package gating;
  localparam int HOLD = 4;                // clock enable hold-over, K of the specification
  int failures = 0;
  int gated_edges = 0;                    // rising edges that a partition's root gate held back
  int hold_overs = 0;                     // hold-overs that ran their whole length

  function automatic void fail(string why);
    failures++;
    if (failures <= 20) $error("gating: %s", why);
  endfunction
endpackage

// ROOT CLOCK GATE AND OVERFLOW PULSES
// The cell's latch is open while clk is low, so the enable that counts for a rising edge is the one held
// just before it. Both checks are made at the falling edge that follows, where nothing else moves.
module part_gating_check (
  input logic clk,
  input logic rst_n,
  input logic clk_en,
  input logic scan_en,
  input logic gated_clk,
  input logic sts_busy,
  input logic [1:0] sts_overflow
);

  logic enabled;
  bit   passed;
  bit   reset_seen;                       // rst_n can read high at power-up before a reset has reached it

  always @(rst_n) if (rst_n === 1'b0) reset_seen = 1'b1;

  always @(posedge clk) enabled = clk_en | scan_en;

  always @(posedge gated_clk) passed = 1'b1;

  always @(negedge clk) begin
    if (reset_seen && rst_n === 1'b1 && enabled === 1'b0) begin
      if (passed) gating::fail($sformatf("%m: root gate passed a clock edge with clk_en and scan_en low"));
      else gating::gated_edges++;
    end
    passed = 1'b0;

    // A count still to be passed on keeps the dock's clock enable through the copy of sts_busy.
    if (reset_seen && rst_n === 1'b1 && (|sts_overflow) === 1'b1 && sts_busy !== 1'b1)
      gating::fail($sformatf("%m: sts_overflow %0d with sts_busy %b", sts_overflow, sts_busy));
  end

endmodule

bind wfl_part part_gating_check u_gating_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .clk_en       (clk_en),
  .scan_en      (scan_en),
  .gated_clk    (gclk),
  .sts_busy     (sts_busy),
  .sts_overflow (sts_overflow)
);

// CLOCK ENABLE HOLD-OVER
// A handshake or command pulse counts only in a cycle with clk_en high. After the last one, clk_en must
// stay high for HOLD cycles, and the dock's hold-over counter must run for exactly HOLD - 1 of them, since
// the handshake itself raises clk_en for the first.
module dock_hold_check #(
  parameter int WIDTH = 2
) (
  input logic             clk,
  input logic             rst_n,
  input logic             clk_en,
  input logic             rec_valid,
  input logic             rec_ready,
  input logic             hard_valid,
  input logic             hard_ready,
  input logic             log_valid,
  input logic             log_ready,
  input logic             cfg_sweep,
  input logic [WIDTH-1:0] hold_count
);

  localparam int NEVER = 1000;

  int   since = NEVER;                    // cycles since the last handshake or pulse
  bit   reset_seen;                       // rst_n can read high at power-up before a reset has reached it
  logic handshake;

  always @(rst_n) if (rst_n === 1'b0) reset_seen = 1'b1;

  assign handshake = clk_en & ((rec_valid & rec_ready) | (hard_valid & hard_ready) | (log_valid & log_ready)
                     | cfg_sweep);

  always @(negedge clk) begin
    if (!reset_seen || rst_n !== 1'b1) begin
      since = NEVER;
    end else begin
      if (since < NEVER) since++;
      if (since >= 1 && since <= gating::HOLD && clk_en !== 1'b1)
        gating::fail($sformatf("%m: clk_en low %0d cycles after a handshake or pulse", since));
      if ((hold_count != '0) !== (since >= 1 && since < gating::HOLD))
        gating::fail($sformatf("%m: hold-over counter at %0d, %0d cycles after a handshake or pulse", hold_count,
                               since));
      if (since == gating::HOLD) gating::hold_overs++;
      if (handshake === 1'b1) since = 0;
    end
  end

endmodule

// SRAM READ ENABLES
// A read enable left high outside a read costs power and shows at no port. The lane reads both ways in the
// cycle after it takes an update or a sweep access, and each macro's enables must be high then and only then.
module lane_read_check (
  input logic       clk,
  input logic       rst_n,
  input logic       upd_valid,
  input logic       mnt_valid,
  input logic       mnt_read,
  input logic [1:0] read_enable,          // A_REN of ways 1 and 0
  input logic [1:0] memory_enable         // A_MEN of ways 1 and 0
);

  logic reading;
  bit   reset_seen;                       // rst_n can read high at power-up before a reset has reached it

  always @(rst_n) if (rst_n === 1'b0) reset_seen = 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) reading <= 1'b0;
    else reading <= upd_valid | (mnt_valid & mnt_read);
  end

  always @(negedge clk) begin
    if (reset_seen && rst_n === 1'b1 && {read_enable, memory_enable} !== {4{reading}})
      gating::fail($sformatf("%m: SRAM read enables %b and memory enables %b in a cycle %s a read", read_enable,
                             memory_enable, reading === 1'b1 ? "with" : "without"));
  end

endmodule

bind wfl_lane lane_read_check u_read_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .upd_valid     (upd_valid),
  .mnt_valid     (mnt_valid),
  .mnt_read      (mnt_read),
  .read_enable   ({u_way1.u_macro.A_REN, u_way0.u_macro.A_REN}),
  .memory_enable ({u_way1.u_macro.A_MEN, u_way0.u_macro.A_MEN})
);

// RESET WITHOUT A CLOCK
// A partition's clock can be gated when its reset asserts, so a register with an asynchronous reset must take
// its value from rst_n alone. The values are read 1 ps after rst_n falls, before any clock edge, which also
// catches power-up.
module reset_value_check #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  input logic             rst_n,
  input logic [WIDTH-1:0] state
);

  always @(negedge rst_n) begin
    #1ps;
    if (state !== VALUE) gating::fail($sformatf("%m: %b as rst_n fell, expected %b", state, VALUE));
  end

endmodule

bind wfl_lane reset_value_check #(.WIDTH(15)) u_reset_check (
  .rst_n (rst_n),
  .state ({i_valid, i_maint, i_read, a_valid, a_maint, a_read, m_valid, m_maint, m_read, w_we, w_overflow, d1_we,
           d2_we})
);

// remain is read as one bit per lane so that the width does not follow LANES.
bind wfl_expand reset_value_check #(.WIDTH(3), .VALUE(3'b001)) u_reset_check (
  .rst_n (rst_n),
  .state ({|remain[0], |remain[LANES-1], in_ready})
);
