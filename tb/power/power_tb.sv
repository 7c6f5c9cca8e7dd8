`timescale 1ns/1ps

// The workload bench with the design's activity dumped in its full-load and idle windows.
module power_tb;

  wfl_tb bench ();

  real   window [4];
  string names [4] = '{"full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns"};
  string file;

  initial begin
    if (!$value$plusargs("power_vcd=%s", file)) $fatal(1, "power_tb: no +power_vcd");
    foreach (names[i])
      if (!$value$plusargs({names[i], "=%f"}, window[i])) $fatal(1, "power_tb: no +%s", names[i]);
    for (int i = 1; i < 4; i++)
      if (window[i] <= window[i - 1]) $fatal(1, "power_tb: +%s is not after +%s", names[i], names[i - 1]);

    $dumpfile(file);
    $dumpvars(0, bench.dut);
    $dumpoff;

    // The bench starts each window a quarter period after a rising edge, so no edge lies on a boundary.
    for (int i = 0; i < 4; i += 2) begin
      #(window[i] - $realtime);
      $dumpon;
      $display("power_tb: dump on at %0.3f ns", $realtime);
      #(window[i + 1] - $realtime);
      $dumpoff;
      $display("power_tb: dump off at %0.3f ns", $realtime);
    end
  end

endmodule
