`timescale 1ns/1ps

interface wfl_pins;
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [95:0] in_data = '0;
  logic        in_ready;
  logic        hf_valid;
  logic [63:0] hf_data;
  logic        hf_ready = 1'b0;
  logic        hl_valid;
  logic [63:0] hl_data;
  logic        hl_ready = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic  [3:0] s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic  [1:0] s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic  [1:0] s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b1;
  event        cycle_done;
endinterface

package wfl_bench;
  import wfl_model::*;

  localparam int CLEAR_CYCLES = 512;
  localparam int POLL_LIMIT = 40000;
  localparam int READ_LATENCY = 4;          // core cycles from an idle read channel's first arvalid edge to the transfer
  localparam int READ_SPACING = 8;          // core cycles between back-to-back reads
  localparam int CLEAR_DELAY = 4;           // core cycles from an EVENTS write transfer to the edge at which the clear acts
  localparam int COMMAND_DELAY = 4;         // core cycles from a CMD write transfer to the edge that accepts the command
  localparam int CLEAR_SCAN = 10;           // AXI edges over which a clear is moved past a drop

  // RESET EDGES
  // In axi_clk edges after a pin change, counting the first edge that samples the new level as 1. In test mode
  // the pins act at once, and the first transfer after a release comes three edges sooner.
  localparam int CORE_RESET_EDGE = 3;       // the last transfer, and the core domain resets just after it
  localparam int CORE_RELEASE_EDGE = 4;     // the core domain is released one core cycle after it
  localparam int CORE_FIRST_TRANSFER = 5;
  localparam int AXI_RESET_EDGE = 2;
  localparam int AXI_FIRST_TRANSFER = 6;
  localparam int DIRECT_SOONER = 3;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  class testbench;
    virtual wfl_pins pins;

    // BENCH STATE
    real         period_ns = 7.8125;
    string       test_name = "workload";
    int          seed = 1;
    longint      cycle = 0;
    longint      cycle_budget = 200000;
    int          errors = 0;
    bit          armed = 1'b0;
    bit          finished = 1'b0;
    wfl_reference model;

    bit          want_rst_n = 1'b1;
    bit          short_core_reset = 1'b0;     // a core reset pulse between two clock edges
    bit          short_release = 1'b0;        // both reset pins high between two clock edges
    bit          want_axi_rst_n = 1'b1;
    longint      core_release_cycle = -100000;  // first cycle with rst_n high again
    longint      axi_release_cycle = -100000;
    longint      axi_edges = 0;               // axi_clk rising edges since the first cycle
    longint      edges_seen = 0;              // of these, the edges already past
    longint      core_release_edge = 0;       // edges_seen when rst_n last rose
    longint      axi_release_edge = 0;        // edges_seen when axi_rst_n last rose

    // Each pin change is kept as the axi_clk edges before it, and test mode makes the pin act at once.
    longint      core_fall_base = -100;
    longint      core_rise_base = NEVER;
    bit          core_direct = 1'b0;
    bit          core_reset_due = 1'b0;
    bit          core_release_due = 1'b0;
    longint      core_reset_cycle = -1;       // the core domain is held after this cycle's edge
    longint      core_run_cycle = NEVER;      // and runs again from this cycle's edge
    longint      axi_fall_base = -100;
    longint      axi_rise_base = NEVER;
    bit          axi_direct = 1'b0;
    bit          axi_reset_due = 1'b0;
    longint      late_fall_cycle = -1;        // rst_n falls an eighth of a period before this cycle's edge
    bit          late_rise = 1'b0;            // and rises again an eighth of a period after it
    string       case_name = "";
    string       hard_only = "";              // why every result must come out on hf_* as hard

    // Records to offer, an entry with gap set is one idle cycle.
    typedef struct {
      bit          gap;
      logic [95:0] data;
    } offer_t;
    offer_t      offers[$];
    bit          holding = 1'b0;
    longint      accepted = 0;

    // A command is accepted; its records are held until the sweep is known to have cut the ingress.
    bit          cut_pending = 1'b0;
    longint      command_edge = 0;            // the edge that accepts the command
    logic [95:0] limbo[$];
    int          ready_low_run = 0;

    // Result ports
    int          ready_mode[2] = '{0, 0};     // 0 always, 1 never, 2 random runs, 3 after a wait, 4 planned takes
    int          ready_percent[2] = '{100, 100};
    int          ready_longest[2] = '{1, 1};
    int          ready_run[2] = '{0, 0};
    int          ready_wait[2] = '{3, 3};     // cycles a result is offered before mode 3 takes it
    int          offered_for[2] = '{0, 0};
    bit          ready_level[2] = '{1'b1, 1'b1};
    longint      results_taken[2] = '{0, 0};
    bit          last_valid[2] = '{1'b0, 1'b0};
    logic [63:0] last_data[2];
    bit          last_taken[2] = '{1'b1, 1'b1};
    bit          popped[2] = '{1'b0, 1'b0};   // a result leaves the port at the coming edge
    longint      take_at[2][$];               // mode 4: cycles at which a result must be taken
    int          take_credit[2] = '{0, 0};    // mode 4: results to take as soon as offered
    bit          watch_order = 1'b0;
    int          hard_order[$];               // partition of each hard result taken
    int          part_taken[2][PARTS];        // results taken, by queue and partition
    bit          result_kind[PARTS][$];       // queue of each result due from a partition, in sweep order

    // AXI master
    typedef struct {
      logic [11:0] address;
      logic [31:0] data;
      logic  [3:0] strobe;
      int          lead;                      // AXI cycles of address alone before the data
      int          id;
    } axi_request_t;
    axi_request_t write_queue[$];
    axi_request_t read_queue[$];
    axi_request_t write_now;
    axi_request_t read_now;
    int          write_state = 0;             // 0 idle, 1 offered, 2 transferred, 3 response due
    int          read_state = 0;
    int          next_id = 1;
    bit          access_done[int];
    bit          access_aborted[int];
    logic [31:0] access_data[int];
    logic  [1:0] access_response[int];
    logic [31:0] access_expect[int];
    logic  [1:0] access_expect_response[int];
    longint      access_cycle[int];
    longint      access_edge[int];
    longint      access_offered[int];         // axi_edges at the first edge that saw the request
    bit          access_level_exact[int];     // QUEUE_LEVEL reads: exact value, or else the bound, in access_expect
    int          level_reads[2] = '{0, 0};    // QUEUE_LEVEL reads checked exactly and against the bound
    int          core_resets = 0;
    longint      level_gone[2];               // results taken before the edge of the read in flight
    int          level_epoch;                 // core resets before that edge
    longint      level_last_gone[2];          // the same for the last QUEUE_LEVEL read answered
    int          level_last_epoch = -1;
    logic [31:0] level_last = '0;
    bit          hold_rready = 1'b0;
    bit          hold_bready = 1'b0;
    bit          idle_ready = 1'b0;           // bready and rready high also with no response due
    bit          slow_responses = 1'b0;       // hold bready and rready low for a few AXI cycles
    int          bready_delay = 0;
    int          rready_delay = 0;
    bit          waiting_bvalid = 1'b0;
    bit          waiting_rvalid = 1'b0;
    logic [31:0] waiting_rdata = '0;
    logic  [1:0] waiting_bresp = '0;
    logic  [1:0] waiting_rresp = '0;

    // RANDOM NUMBERS
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function int unsigned random_below(int unsigned limit);
      return (limit == 0) ? 0 : random32() % limit;
    endfunction

    function logic [63:0] random64();
      logic [31:0] high;
      high = random32();
      return {high, random32()};
    endfunction

    function logic [25:0] random_burst();
      return random32() & 32'h03FF_FFFF;
    endfunction

    // REPORTS
    function void fail(string why);
      errors++;
      if (errors <= 25) begin
        if (case_name != "")
          $display("BENCH FAIL %s [test %s, case %s, cycle %0d, %0.3f ns]", why, test_name, case_name, cycle, $realtime);
        else $display("BENCH FAIL %s [test %s, cycle %0d, %0.3f ns]", why, test_name, cycle, $realtime);
        $error("%s", why);
      end
    endfunction

    function void expect_equal(string what, logic [31:0] actual, logic [31:0] expected);
      if (actual !== expected) fail($sformatf("%s is 0x%08h, expected 0x%08h", what, actual, expected));
    endfunction

    // CYCLE
    // Every input changes a quarter period before the rising edge that samples it; outputs are read at that point.
    task run_cycles();
      forever begin
        @(negedge pins.clk);
        edges_seen = axi_edges;
        apply_resets();
        if (short_core_reset) begin
          short_core_reset = 0;
          pins.rst_n = 1'b0;
          core_pin_fell();
          #(period_ns / 8.0);
          pins.rst_n = 1'b1;
          core_pin_rose();
          #(period_ns / 8.0);
        end else if (short_release) begin
          short_release = 0;
          pins.rst_n = 1'b1;
          pins.axi_rst_n = 1'b1;
          #(period_ns / 8.0);
          pins.rst_n = 1'b0;
          pins.axi_rst_n = 1'b0;
          #(period_ns / 8.0);
        end else begin
          #(period_ns / 4.0);
        end
        cycle++;
        if (cycle > cycle_budget) begin
          fail($sformatf("watchdog: cycle budget of %0d cycles used up", cycle_budget));
          finish_run();
        end
        check_pins();
        drive_results();
        drive_records();
        if (pins.axi_clk == 1'b0) begin
          axi_step();
          reset_edges();
        end
        watch_command();
        watch_timing();

        // A fall after the master has sampled the outputs for this edge
        if (cycle == late_fall_cycle) begin
          #(period_ns / 8.0);
          want_rst_n = 0;
          pins.rst_n = 1'b0;
          core_pin_fell();
          if (late_rise) begin
            #(period_ns / 4.0);
            edges_seen = axi_edges;
            want_rst_n = 1;
            pins.rst_n = 1'b1;
            core_pin_rose();
          end
        end
        ->pins.cycle_done;
      end
    endtask

    task tick();
      @(pins.cycle_done);
    endtask

    task ticks(int count);
      repeat (count) @(pins.cycle_done);
    endtask

    function void apply_resets();
      if (want_rst_n != pins.rst_n) begin
        pins.rst_n = want_rst_n;
        if (!pins.rst_n) core_pin_fell();
        else core_pin_rose();
      end
      if (want_axi_rst_n != pins.axi_rst_n) begin
        pins.axi_rst_n = want_axi_rst_n;
        if (!pins.axi_rst_n) axi_pin_fell();
        else axi_pin_rose();
      end
    endfunction

    // RESETS
    // A reset reaches the model and the pin checks at the edges of the specification. The AXI master
    // shares axi_rst_n, so it drops its accesses at the pin itself.
    function void core_pin_fell();
      core_fall_base = edges_seen;
      core_rise_base = NEVER;
      core_direct = pins.test_mode;
      core_release_due = 0;
      if (core_direct) core_reset_now();
      else core_reset_due = 1;
    endfunction

    function void core_pin_rose();
      core_rise_base = edges_seen;
      core_release_cycle = cycle + 1;
      core_release_edge = edges_seen;
      if (core_direct) core_run_cycle = cycle + 1;
      else core_release_due = 1;
    endfunction

    function void axi_pin_fell();
      axi_fall_base = edges_seen;
      axi_rise_base = NEVER;
      axi_direct = pins.test_mode;
      axi_abort();
      if (axi_direct) model.axi_reset();
      else axi_reset_due = 1;
    endfunction

    function void axi_pin_rose();
      axi_rise_base = edges_seen;
      axi_release_cycle = cycle + 1;
      axi_release_edge = edges_seen;
    endfunction

    // Runs after the transfers of the coming axi_clk edge, so a read at the core reset's own edge still
    // sees the state from before it.
    function void reset_edges();
      if (core_reset_due && axi_edges == core_fall_base + CORE_RESET_EDGE) begin
        core_reset_due = 0;
        core_reset_now();
      end
      if (core_release_due && axi_edges == core_rise_base + CORE_RELEASE_EDGE) begin
        core_release_due = 0;
        core_run_cycle = cycle + 2;
      end
      if (axi_reset_due && axi_edges == axi_fall_base + AXI_RESET_EDGE) begin
        axi_reset_due = 0;
        model.axi_reset();
      end
    endfunction

    function void core_reset_now();
      core_reset_cycle = cycle;
      core_run_cycle = NEVER;
      core_reset_taken();
    endfunction

    function void core_reset_taken();
      model.core_reset();
      core_resets++;
      cut_pending = 0;
      limbo.delete();
    endfunction

    // The core domain's outputs hold their reset values.
    function bit core_held();
      return cycle > core_reset_cycle && cycle <= core_run_cycle;
    endfunction

    // No channel may be ready at the coming axi_clk edge. The core reset stops the channels through the ready
    // registers' next value, so a ready already high at the pin's fall in test mode still takes its transfer.
    function bit channels_stopped();
      longint first, last;
      first = core_fall_base + (core_direct ? 1 : CORE_RESET_EDGE);
      last = core_rise_base + first_transfer(core_direct, CORE_FIRST_TRANSFER) - 2;
      if (edges_seen >= first && edges_seen <= last) return 1;
      return axi_quiet(0);
    endfunction

    // The AXI domain is in reset, or released too recently for a channel to be ready at the coming edge, or
    // with response set, for a response to be out.
    function bit axi_quiet(bit response);
      longint first, last;
      first = axi_fall_base + (axi_direct ? 0 : AXI_RESET_EDGE);
      last = axi_rise_base + first_transfer(axi_direct, AXI_FIRST_TRANSFER) - 2 + response;
      return edges_seen >= first && edges_seen <= last;
    endfunction

    function int first_transfer(bit direct, int edge_number);
      return direct ? edge_number - DIRECT_SOONER : edge_number;
    endfunction

    // The coming axi_clk edge counted from each pin's last change.
    function string edge_text();
      return $sformatf("AXI edge %0d after rst_n %s, %0d after axi_rst_n %s",
                       edges_seen + 1 - (pins.rst_n ? core_rise_base : core_fall_base), pins.rst_n ? "rose" : "fell",
                       edges_seen + 1 - (pins.axi_rst_n ? axi_rise_base : axi_fall_base), pins.axi_rst_n ? "rose" : "fell");
    endfunction

    // Pin rules that hold in every cycle once reset has acted.
    function void check_pins();
      if (!armed) return;
      if ($isunknown({pins.in_ready, pins.hf_valid, pins.hl_valid}))
        fail($sformatf("unknown handshake output: in_ready %b hf_valid %b hl_valid %b", pins.in_ready, pins.hf_valid, pins.hl_valid));
      if ($isunknown({pins.s_axi_awready, pins.s_axi_wready, pins.s_axi_arready, pins.s_axi_bvalid, pins.s_axi_rvalid}))
        fail("unknown AXI handshake output");
      if (core_held()) begin
        if (pins.in_ready !== 1'b0) fail("in_ready high during core reset");
        if (pins.hf_valid !== 1'b0) fail("hf_valid high during core reset");
        if (pins.hl_valid !== 1'b0) fail("hl_valid high during core reset");
      end else if (pins.in_ready === 1'b1 && cycle - core_run_cycle < CLEAR_CYCLES)
        fail($sformatf("in_ready high %0d cycles after core reset, before the clear can end", cycle - core_run_cycle));
      if (channels_stopped()) begin
        if (pins.s_axi_awready !== 1'b0 || pins.s_axi_wready !== 1'b0 || pins.s_axi_arready !== 1'b0)
          fail($sformatf("AXI channel ready during reset (rst_n %b axi_rst_n %b, %s)", pins.rst_n, pins.axi_rst_n, edge_text()));
      end
      if (axi_quiet(1)) begin
        if (pins.s_axi_bvalid !== 1'b0 || pins.s_axi_rvalid !== 1'b0) fail("AXI response valid during AXI reset");
      end
    endfunction

    // RESULT PORTS
    function bit choose_ready(int queue, bit valid);
      case (ready_mode[queue])
        0: return 1'b1;
        1: return 1'b0;
        3: begin
          offered_for[queue] = valid ? offered_for[queue] + 1 : 0;
          if (offered_for[queue] <= ready_wait[queue]) return 1'b0;
          offered_for[queue] = 0;
          return 1'b1;
        end
        4: begin
          if (take_at[queue].size() > 0 && cycle >= take_at[queue][0]) begin
            if (cycle > take_at[queue][0] || !valid)
              fail($sformatf("%s result not offered for the take planned at cycle %0d", queue ? "hl" : "hf", take_at[queue][0]));
            void'(take_at[queue].pop_front());
            return valid;
          end
          if (!valid || take_credit[queue] == 0) return 1'b0;
          take_credit[queue]--;
          return 1'b1;
        end
        default: begin
          if (ready_run[queue] <= 0) begin
            ready_level[queue] = random_below(100) < ready_percent[queue];
            ready_run[queue] = 1 + random_below(ready_longest[queue]);
          end
          ready_run[queue]--;
          return ready_level[queue];
        end
      endcase
    endfunction

    function void drive_results();
      bit valid;
      logic [63:0] data;
      string why;
      for (int queue = 0; queue < 2; queue++) begin
        valid = (queue == 0) ? pins.hf_valid : pins.hl_valid;
        data = (queue == 0) ? pins.hf_data : pins.hl_data;
        if (queue == 0) pins.hf_ready = choose_ready(0, valid === 1'b1);
        else pins.hl_ready = choose_ready(1, valid === 1'b1);
        popped[queue] = 0;
        if (!armed || core_held()) begin
          last_valid[queue] = 0;
          continue;
        end
        if (hard_only != "" && valid === 1'b1 && !(last_valid[queue] && !last_taken[queue]) && (queue == 1 || data[43:42] != 2'd0))
          fail($sformatf("class %0d result on %s_* %s: %s", data[43:42], queue ? "hl" : "hf", hard_only, result_text(data)));
        if (last_valid[queue] && !last_taken[queue]) begin
          if (valid !== 1'b1) fail($sformatf("%s_valid dropped before its result was taken", queue ? "hl" : "hf"));
          else if (data !== last_data[queue]) fail($sformatf("%s_data changed while waiting", queue ? "hl" : "hf"));
        end
        if (valid === 1'b1 && !cut_pending && model.outstanding(queue) == 0)
          fail($sformatf("%s_valid high with no result due: %s", queue ? "hl" : "hf", result_text(data)));
        last_valid[queue] = (valid === 1'b1);
        last_data[queue] = data;
        last_taken[queue] = (valid === 1'b1) && (queue == 0 ? pins.hf_ready : pins.hl_ready);
        popped[queue] = last_taken[queue];
        if (last_taken[queue]) begin
          if (cut_pending) cut();
          why = model.take_result(queue, data);
          results_taken[queue]++;
          part_taken[queue][int'(data[41:40])]++;
          if (watch_order && queue == 0) hard_order.push_back(int'(data[41:40]));
          if (why != "") fail($sformatf("%s: %s", queue ? "hl" : "hf", why));
        end
      end
    endfunction

    // INGRESS
    function void drive_records();
      offer_t next;
      if (!holding) begin
        pins.in_valid = 1'b0;
        pins.in_data = '0;
        if (offers.size() > 0) begin
          next = offers.pop_front();
          if (!next.gap) begin
            pins.in_valid = 1'b1;
            pins.in_data = next.data;
            holding = 1'b1;
          end
        end
      end
      if (holding && pins.in_ready === 1'b1 && armed) begin
        holding = 1'b0;
        accepted++;
        if (core_held()) fail("record accepted during core reset");
        if (cut_pending && cycle > command_edge)
          fail($sformatf("record taken %0d cycles after a command's transfer, past the edge that accepts it",
                         cycle - command_edge + COMMAND_DELAY));
        if (model.sweep_active && !cut_pending && (model.outstanding(0) > QUEUE_HOLD || model.outstanding(1) > QUEUE_HOLD))
          fail("record accepted while the sweep still has results outside the queues");
        if (cut_pending) limbo.push_back(pins.in_data);
        else model.record(pins.in_data);
      end
    endfunction

    function void offer(logic [95:0] data);
      offer_t entry;
      entry.gap = 0;
      entry.data = data;
      offers.push_back(entry);
    endfunction

    function void offer_gap(int count);
      offer_t entry;
      entry.gap = 1;
      entry.data = '0;
      repeat (count) offers.push_back(entry);
    endfunction

    // SWEEP BOUNDARY
    // Records taken after the command write belong to its set if they came before the ingress stopped. The sweep
    // holds in_ready low for more than 1,024 cycles, and no result leaves before the drain, so either event shows
    // that the ingress has stopped.
    function void cut();
      foreach (limbo[i]) model.record(limbo[i]);
      limbo.delete();
      model.sweep();
      cut_pending = 0;
    endfunction

    function void watch_command();
      if (!cut_pending) return;
      if (pins.in_ready !== 1'b1) ready_low_run++;
      else ready_low_run = 0;
      if (ready_low_run >= 1000) cut();
    endfunction

    function void command_accepted();
      command_edge = cycle + COMMAND_DELAY;
      cut_pending = 1;
      limbo.delete();
      ready_low_run = 0;
    endfunction

    // AXI MASTER
    function void axi_abort();
      if (write_state != 0) begin
        access_done[write_now.id] = 1;
        access_aborted[write_now.id] = 1;
      end
      if (read_state != 0) begin
        access_done[read_now.id] = 1;
        access_aborted[read_now.id] = 1;
      end
      foreach (write_queue[i]) begin
        access_done[write_queue[i].id] = 1;
        access_aborted[write_queue[i].id] = 1;
      end
      foreach (read_queue[i]) begin
        access_done[read_queue[i].id] = 1;
        access_aborted[read_queue[i].id] = 1;
      end
      write_queue.delete();
      read_queue.delete();
      write_state = 0;
      read_state = 0;
      pins.s_axi_awvalid = 0;
      pins.s_axi_wvalid = 0;
      pins.s_axi_arvalid = 0;
      pins.s_axi_bready = 0;
      pins.s_axi_rready = 0;
      waiting_bvalid = 0;
      waiting_rvalid = 0;
      bready_delay = 0;
      rready_delay = 0;
    endfunction

    // One step for each axi_clk rising edge; the outputs read here are those that edge samples.
    function void axi_step();
      bit accepted_command;
      logic [1:0] response;
      axi_edges++;

      // The master holds off while axi_rst_n is low. A pulse that no edge sampled still resets the domain after
      // edge 2, so the master waits for that edge too.
      if (!pins.axi_rst_n || (axi_reset_due && axi_edges < axi_fall_base + AXI_RESET_EDGE)) return;
      if (armed) begin
        if (pins.s_axi_awready !== pins.s_axi_wready) fail($sformatf("awready %b and wready %b differ", pins.s_axi_awready, pins.s_axi_wready));
        if (waiting_bvalid && pins.s_axi_bvalid !== 1'b1) fail("bvalid dropped before the response was taken");
        if (waiting_bvalid && pins.s_axi_bresp !== waiting_bresp) fail("bresp changed while waiting");
        if (waiting_rvalid && pins.s_axi_rvalid !== 1'b1) fail("rvalid dropped before the response was taken");
        if (waiting_rvalid && pins.s_axi_rdata !== waiting_rdata) fail("rdata changed while waiting");
        if (waiting_rvalid && pins.s_axi_rresp !== waiting_rresp) fail("rresp changed while waiting");
        if (pins.s_axi_bvalid === 1'b1 && pins.s_axi_awready === 1'b1) fail("awready high while a write response waits");
        if (pins.s_axi_rvalid === 1'b1 && pins.s_axi_arready === 1'b1) fail("arready high while a read response waits");
        if (pins.s_axi_bvalid === 1'b1 && write_state < 2) fail("bvalid with no write response due");
        if (pins.s_axi_rvalid === 1'b1 && read_state < 2) fail("rvalid with no read response due");
      end

      // Read channel first, so a read at the edge of a write returns the old value.
      if (read_state == 2) begin
        pins.s_axi_arvalid = 1'b0;
        read_state = 3;
        if (pins.s_axi_rvalid !== 1'b1) fail($sformatf("rvalid not one cycle after the read of 0x%03h", read_now.address));
      end
      if (read_state == 0 && read_queue.size() > 0) begin
        read_now = read_queue.pop_front();
        access_offered[read_now.id] = axi_edges;
        pins.s_axi_araddr = read_now.address;
        pins.s_axi_arvalid = 1'b1;
        read_state = 1;
      end
      if (read_state == 1 && pins.s_axi_arready === 1'b1) begin
        access_cycle[read_now.id] = cycle;
        access_edge[read_now.id] = axi_edges;
        access_expect[read_now.id] = model.read_value(read_now.address);
        access_expect_response[read_now.id] = mapped(read_now.address) ? RESP_OKAY : RESP_SLVERR;
        if (is_level(read_now.address)) note_level(read_now.id);
        read_state = 2;
        rready_delay = slow_responses ? random_below(6) : 0;
      end
      pins.s_axi_rready = (read_state >= 2 || idle_ready) && !hold_rready && rready_delay == 0;
      if (read_state == 3 && rready_delay > 0) rready_delay--;
      if (read_state == 3 && pins.s_axi_rvalid === 1'b1 && pins.s_axi_rready) begin
        access_data[read_now.id] = pins.s_axi_rdata;
        access_response[read_now.id] = pins.s_axi_rresp;
        access_done[read_now.id] = 1;
        read_state = 0;
        if (pins.s_axi_rresp !== access_expect_response[read_now.id])
          fail($sformatf("read of 0x%03h answered %b, expected %b", read_now.address, pins.s_axi_rresp, access_expect_response[read_now.id]));
        if (!mapped(read_now.address) && pins.s_axi_rdata !== 32'h0)
          fail($sformatf("read of unmapped 0x%03h returned 0x%08h", read_now.address, pins.s_axi_rdata));
        if (is_level(read_now.address)) check_level(read_now.id, pins.s_axi_rdata);
      end

      // Write channel
      if (write_state == 2) begin
        pins.s_axi_awvalid = 1'b0;
        pins.s_axi_wvalid = 1'b0;
        write_state = 3;
        if (pins.s_axi_bvalid !== 1'b1) fail($sformatf("bvalid not one cycle after the write of 0x%03h", write_now.address));
      end
      if (write_state == 0 && write_queue.size() > 0) begin
        write_now = write_queue.pop_front();
        access_offered[write_now.id] = axi_edges;
        pins.s_axi_awaddr = write_now.address;
        pins.s_axi_wdata = write_now.data;
        pins.s_axi_wstrb = write_now.strobe;
        pins.s_axi_awvalid = 1'b1;
        pins.s_axi_wvalid = (write_now.lead == 0);
        write_state = 1;
      end else if (write_state == 1 && !pins.s_axi_wvalid) begin
        if (pins.s_axi_awready === 1'b1) fail("awready high before wvalid");
        write_now.lead--;
        pins.s_axi_wvalid = (write_now.lead <= 0);
      end
      if (write_state == 1 && pins.s_axi_wvalid && pins.s_axi_awready === 1'b1 && pins.s_axi_wready === 1'b1) begin
        access_cycle[write_now.id] = cycle;
        access_edge[write_now.id] = axi_edges;
        accepted_command = model.axi_write(write_now.address, write_now.data, write_now.strobe, response);
        access_expect_response[write_now.id] = response;
        if (accepted_command) command_accepted();
        write_state = 2;
        bready_delay = slow_responses ? random_below(6) : 0;
      end
      pins.s_axi_bready = (write_state >= 2 || idle_ready) && !hold_bready && bready_delay == 0;
      if (write_state == 3 && bready_delay > 0) bready_delay--;
      if (write_state == 3 && pins.s_axi_bvalid === 1'b1 && pins.s_axi_bready) begin
        access_response[write_now.id] = pins.s_axi_bresp;
        access_done[write_now.id] = 1;
        write_state = 0;
        if (pins.s_axi_bresp !== access_expect_response[write_now.id])
          fail($sformatf("write of 0x%03h answered %b, expected %b", write_now.address, pins.s_axi_bresp, access_expect_response[write_now.id]));
      end

      waiting_bvalid = (pins.s_axi_bvalid === 1'b1) && !pins.s_axi_bready;
      waiting_bresp = pins.s_axi_bresp;
      waiting_rvalid = (pins.s_axi_rvalid === 1'b1) && !pins.s_axi_rready;
      waiting_rdata = pins.s_axi_rdata;
      waiting_rresp = pins.s_axi_rresp;
    endfunction

    // QUEUE LEVEL READS
    function bit is_level(logic [11:0] address);
      return {address[11:2], 2'b00} == ADDR_QUEUE_LEVEL;
    endfunction

    // The level of the core cycle that ends at the address transfer, so a result taken at that edge still counts.
    // Records taken around a command that is not yet swept can each add a cell or move one to the other queue.
    function void note_level(int id);
      longint most[2];
      for (int q = 0; q < 2; q++) begin
        most[q] = model.queue_level(q) + popped[q];
        if (cut_pending) begin
          most[q] += model.sweep_due(q);
          foreach (limbo[i]) most[q] += count_ones(limbo[i][63:0]);
        end
        if (!model.level_exact() && most[q] > QUEUE_HOLD) most[q] = QUEUE_HOLD;
      end
      access_level_exact[id] = model.level_exact();
      access_expect[id] = level_word(most[0], most[1]);
      for (int q = 0; q < 2; q++) level_gone[q] = results_taken[q] - popped[q];
      level_epoch = core_resets;
    endfunction

    function void check_level(int id, logic [31:0] value);
      logic [31:0] due;
      due = access_expect[id];
      if (access_level_exact[id]) begin
        level_reads[0]++;
        if (value !== due)
          fail($sformatf("QUEUE_LEVEL is %0d hard and %0d log (0x%08h), expected %0d and %0d", value[9:0], value[25:16],
                         value, due[9:0], due[25:16]));
      end else begin
        level_reads[1]++;
        if ($isunknown(value) || (value & ~32'h03FF_03FF) != 0 || value[9:0] > due[9:0] || value[25:16] > due[25:16])
          fail($sformatf("QUEUE_LEVEL is 0x%08h during a sweep, above the bound of %0d hard and %0d log", value, due[9:0],
                         due[25:16]));
      end

      // With no result taken from a port since the last read, and no core reset, its level can only have risen.
      if (level_epoch == level_last_epoch) begin
        if (level_gone[0] == level_last_gone[0] && value[9:0] < level_last[9:0])
          fail($sformatf("hard level fell from %0d to %0d with no result taken", level_last[9:0], value[9:0]));
        if (level_gone[1] == level_last_gone[1] && value[25:16] < level_last[25:16])
          fail($sformatf("log level fell from %0d to %0d with no result taken", level_last[25:16], value[25:16]));
      end
      level_last = value;
      level_last_gone = level_gone;
      level_last_epoch = level_epoch;
    endfunction

    function int start_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int lead = 0);
      axi_request_t request;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.lead = lead;
      request.id = next_id++;
      access_done[request.id] = 0;
      access_aborted[request.id] = 0;
      write_queue.push_back(request);
      return request.id;
    endfunction

    function int start_read(logic [11:0] address);
      axi_request_t request;
      request.address = address;
      request.data = '0;
      request.strobe = '0;
      request.lead = 0;
      request.id = next_id++;
      access_done[request.id] = 0;
      access_aborted[request.id] = 0;
      read_queue.push_back(request);
      return request.id;
    endfunction

    task wait_access(int id, int limit = 4000);
      int waited;
      waited = 0;
      while (!access_done[id]) begin
        tick();
        if (++waited > limit) begin
          fail($sformatf("AXI access %0d not answered after %0d cycles", id, limit));
          finish_run();
        end
      end
    endtask

    task write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      int id;
      id = start_write(address, data, strobe);
      wait_access(id);
    endtask

    task read_register(logic [11:0] address, output logic [31:0] data);
      int id;
      id = start_read(address);
      wait_access(id);
      data = access_data[id];
    endtask

    // Reads a register and compares it with the model, which must then be quiet. QUEUE_LEVEL moves with every
    // take, so its response is checked against the level noted at the address transfer instead.
    task check_register(logic [11:0] address, string name);
      logic [31:0] value;
      read_register(address, value);
      if (!is_level(address)) expect_equal(name, value, model.read_value(address));
    endtask

    task check_overflow_count(int part);
      logic [31:0] value;
      read_register(ADDR_OVERFLOW_COUNT + 12'(4 * part), value);
      expect_equal($sformatf("OVERFLOW_COUNT%0d", part), value, model.overflow_count[part]);
    endtask

    task check_status_registers();
      logic [31:0] value;
      check_register(ADDR_EVENTS, "EVENTS");
      check_register(ADDR_PARITY_COUNT, "PARITY_COUNT");
      for (int p = 0; p < PARTS; p++) check_overflow_count(p);
      check_register(ADDR_SET_ID, "SET_ID");
      check_register(ADDR_QUEUE_LEVEL, "QUEUE_LEVEL");
      read_register(ADDR_STATUS, value);
      expect_equal("STATUS", value, 32'h0);
      check_register(ADDR_HARD_MASK, "HARD_MASK");
      check_register(ADDR_RET_MASK, "RET_MASK");
      check_register(ADDR_DIST_MASK, "DIST_MASK");
    endtask

    task check_class_counts();
      for (int index = 0; index < 64; index++)
        check_register(ADDR_CLASS_COUNT + 12'(4 * index), $sformatf("CLASS_COUNT bank %0d class %0d", index / 4, index % 4));
    endtask

    task write_masks(logic [7:0] hard, logic [7:0] retention, logic [7:0] disturb);
      write_register(ADDR_HARD_MASK, {24'h0, hard});
      write_register(ADDR_RET_MASK, {24'h0, retention});
      write_register(ADDR_DIST_MASK, {24'h0, disturb});
    endtask

    // FLOW HELPERS
    task finish_run();
      if (finished) return;
      finished = 1;
      $display("FIGURE cycles %0d", cycle);
      $display("records accepted %0d, results %0d hard and %0d log, updates %0d, overflows %0d, sweeps %0d",
               accepted, results_taken[0], results_taken[1], model.updates, model.overflows, model.sweeps_run);
      $display("QUEUE_LEVEL reads %0d exact, %0d against the sweep bound", level_reads[0], level_reads[1]);
      if (errors == 0 && offers.size() == 0) $display("BENCH PASS");
      else begin
        if (offers.size() != 0) $display("BENCH FAIL %0d records never offered", offers.size());
        $display("BENCH FAIL %0d checks failed in test %s", errors, test_name);
      end
      $finish;
    endtask

    // Both resets from power-up, released together. The simulator starts an asynchronous reset only on a falling
    // edge, and a register behind a clock gate sees no clock edge in reset, so from a random start state it would
    // stay unreset. The pins are therefore low from time zero in test mode, where they act directly, then high for
    // a fraction of a cycle between two clock edges, and low again before test mode ends. Test mode then stays on
    // until the synchronizers' plain flip-flops have clocked in the low level, since their unknown start values
    // would otherwise reach every reset net.
    task power_up();
      want_rst_n = 0;
      want_axi_rst_n = 0;
      core_reset_taken();
      model.axi_reset();
      ticks(2);
      short_release = 1;
      ticks(6);
      pins.test_mode = 1'b0;
      ticks(2);
      armed = 1;
      ticks(6);
      want_rst_n = 1;
      want_axi_rst_n = 1;
    endtask

    task start();
      power_up();
      wait_clear();
    endtask

    task wait_clear();
      int waited;
      waited = 0;
      while (core_reset_due || core_release_due) tick();
      while (pins.in_ready !== 1'b1) begin
        tick();
        if (++waited > 3000) begin
          fail("in_ready still low 3,000 cycles after reset");
          finish_run();
        end
      end
    endtask

    task pulse_core_reset(int length);
      want_rst_n = 0;
      ticks(length);
      want_rst_n = 1;
    endtask

    // Lets every offered record in and the partitions drain.
    task settle(int quiet = 300);
      int waited;
      waited = 0;
      while (offers.size() > 0 || holding) begin
        tick();
        if (++waited > 60000) begin
          fail("records not taken for 60,000 cycles");
          finish_run();
        end
      end
      ticks(quiet);
    endtask

    task command(bit expect_accept = 1);
      int id;
      bit was_active;
      was_active = model.sweep_active;
      id = start_write(ADDR_CMD, 32'h1);
      wait_access(id);
      if (expect_accept && was_active) fail("bench issued a command during a sweep by mistake");
    endtask

    task wait_sweep_done(int limit = POLL_LIMIT);
      logic [31:0] value;
      longint begun;
      begun = cycle;
      forever begin
        read_register(ADDR_EVENTS, value);
        if (value[0] === 1'b1) break;
        if (cycle - begun > limit) begin
          fail($sformatf("EVENTS.SWEEP_DONE not set %0d cycles after the command", cycle - begun));
          finish_run();
        end
      end
      if (cut_pending) cut();
      for (int q = 0; q < 2; q++)
        if (model.outstanding(q) > QUEUE_HOLD)
          fail($sformatf("SWEEP_DONE set while %0d %s results are not yet in the queue", model.outstanding(q), q ? "log" : "hard"));
      model.sweep_finished();
    endtask

    task wait_results(int limit = 30000);
      int waited;
      waited = 0;
      while (model.outstanding(0) + model.outstanding(1) > 0) begin
        tick();
        if (++waited > limit) begin
          fail($sformatf("%0d hard and %0d log results still due after %0d cycles", model.outstanding(0),
                         model.outstanding(1), limit));
          for (int q = 0; q < 2; q++)
            for (int p = 0; p < PARTS; p++)
              if (model.expected[q][p].size() > 0)
                $display("  next %s result of partition %0d: %s", q ? "log" : "hard", p, result_text(model.expected[q][p][0]));
          finish_run();
        end
      end
      ticks(8);
    endtask

    // Clears SWEEP_DONE, issues a command, waits for the sweep and checks counts and results.
    task sweep(bit read_counts = 1);
      if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
      command();
      wait_sweep_done();
      if (read_counts) check_class_counts();
      wait_results();
    endtask

    // STIMULUS HELPERS
    function logic [63:0] pick_positions(logic [63:0] allowed, int count);
      logic [63:0] chosen;
      int place, left;
      chosen = '0;
      left = count;
      while (left > 0 && (allowed & ~chosen) != '0) begin
        place = random_below(64);
        if (allowed[place] && !chosen[place]) begin
          chosen[place] = 1'b1;
          left--;
        end
      end
      return chosen;
    endfunction

    // Whether a record would add no third cell to any set of the plan.
    function bit fits(wfl_reference plan, int part, logic [25:0] burst, logic [63:0] mask);
      logic [31:0] key;
      int lane, set;
      for (int m = 0; m < 64; m++) begin
        if (!mask[m]) continue;
        key = cell_key(burst, m);
        lane = key_lane(key);
        set = key_index(key);
        if (plan.way_valid[part][lane][set][0] && plan.way_tag[part][lane][set][0] == key_tag(key)) continue;
        if (plan.way_valid[part][lane][set][1] && plan.way_tag[part][lane][set][1] == key_tag(key)) continue;
        if (plan.occupancy(part, lane, set) >= 2) return 0;
      end
      return 1;
    endfunction

    function logic [63:0] fitting_positions(wfl_reference plan, int part, logic [25:0] burst);
      logic [63:0] positions;
      positions = '0;
      for (int m = 0; m < 64; m++) positions[m] = fits(plan, part, burst, 64'h1 << m);
      return positions;
    endfunction

    function logic [95:0] cell_record(int part, logic [31:0] key, logic [2:0] trial);
      return make_record(2'(part), key[31:6], trial, 64'h1 << key[5:0]);
    endfunction

    // A tag whose cells at this set fall in the given lane.
    function logic [22:0] tag_for(int set, int lane);
      logic [22:0] tag;
      logic [8:0] index;
      index = 9'(set);
      do tag = random32() & 23'h7FFFFF;
      while ((tag_lane(tag) ^ index[0] ^ index[3]) != lane[0]);
      return tag;
    endfunction

    // Trials for a class pattern: hard, retention from a random interval, disturb or random.
    function logic [7:0] trial_pattern(int style);
      case (style)
        0: return 8'hFF;
        1: return 8'h3E & ~((8'h1 << (1 + random_below(5))) - 8'h1);
        2: return {2'(1 + random_below(3)), 6'h00};
        default: return 8'(random32() | 1);
      endcase
    endfunction

    function logic [2:0] trial_from(logic [7:0] pattern, int pass);
      int ones, seen;
      ones = 0;
      for (int t = 0; t < 8; t++) ones += int'(pattern[t]);
      if (ones == 0) return 3'd0;
      seen = 0;
      for (int t = 0; t < 8; t++)
        if (pattern[t]) begin
          if (seen == pass % ones) return 3'(t);
          seen++;
        end
      return 3'd0;
    endfunction

    // A burst of fail bits spread evenly over the lanes, four in each.
    function logic [63:0] even_mask(logic [25:0] burst);
      logic [63:0] first;
      first = pick_positions(lane_positions(burst, 0), 4);
      return first | pick_positions(lane_positions(burst, 1), 4);
    endfunction

    // FULL-LOAD TRAFFIC
    // Per partition, 64 bursts of eight cells that fit the table, each failing in a trial pattern of its own.
    logic [25:0] load_burst[PARTS][64];
    logic [63:0] load_mask[PARTS][64];
    logic  [7:0] load_pattern[PARTS][64];
    int          load_next[PARTS];

    function void plan_load();
      wfl_reference plan;
      logic [25:0] burst;
      logic [63:0] mask;
      plan = new();
      for (int p = 0; p < PARTS; p++) begin
        load_next[p] = 0;
        for (int b = 0; b < 64; b++) begin
          do begin
            burst = random_burst();
            mask = even_mask(burst);
          end while (!fits(plan, p, burst, mask));
          load_burst[p][b] = burst;
          load_mask[p][b] = mask;
          load_pattern[p][b] = trial_pattern(random_below(4));
          plan.record(make_record(2'(p), burst, 3'd0, mask));
        end
      end
    endfunction

    // The next record of the rotation; no (burst, trial) repeats within 64 records of a partition.
    function logic [95:0] load_record(int part);
      int index, pass;
      index = load_next[part] % 64;
      pass = load_next[part] / 64;
      load_next[part]++;
      return make_record(2'(part), load_burst[part][index], trial_from(load_pattern[part][index], pass + index),
                         load_mask[part][index]);
    endfunction

    task offer_load(int count);
      for (int i = 0; i < count; i++) offer(load_record(i % 4));
    endtask

    // TESTS
    task test_workload();
      longint window_start, window_count;
      real start_ns;
      int warm, window;
      warm = 400;
      window = 2000;
      cycle_budget = 12000;
      start();
      plan_load();
      offer_load(warm + window + 16);
      while (accepted < warm) tick();
      window_start = accepted;
      start_ns = $realtime + period_ns / 4.0;
      ticks(window);
      window_count = accepted - window_start;
      $display("FIGURE full_start_ns %0.3f", start_ns);
      $display("FIGURE full_end_ns %0.3f", start_ns + window * period_ns);
      $display("FIGURE records_per_kcycle %0.1f", 1000.0 * window_count / window);
      if (window_count != window) fail($sformatf("ingress took %0d records in %0d full-load cycles", window_count, window));
      settle(200);
      start_ns = $realtime + period_ns / 4.0;
      ticks(window);
      $display("FIGURE idle_start_ns %0.3f", start_ns);
      $display("FIGURE idle_end_ns %0.3f", start_ns + window * period_ns);
      check_status_registers();
      sweep();
      check_status_registers();
    endtask

    task test_resets();
      int id, read_id;
      longint first_accept;
      logic [31:0] value;
      wfl_reference plan;
      logic [25:0] target[PARTS];
      string only;
      cycle_budget = 120000;
      start();

      // One named case alone
      if ($value$plusargs("case=%s", only)) begin
        case (only)
          "reset_at_ready": reset_at_ready();
          "reset_after_command": reset_after_command();
          "responses_at_axi_reset": responses_at_axi_reset();
          default: fail($sformatf("no case %s in test resets", only));
        endcase
        return;
      end

      // Set 0 with events, under changed masks
      write_masks(8'h01, 8'h0E, 8'hF0);
      plan_load();
      offer_load(200);
      for (int i = 0; i < 3; i++) offer(make_record(2'(i), random_burst(), 3'd1, 64'h0F, 1));
      hazard_overflow(1, 0);
      settle();
      sweep();
      check_status_registers();

      // Core reset alone, after one command, with a write response due and records offered
      offer_load(300);
      ticks(150);
      id = start_write(ADDR_RET_MASK, 32'h1E);
      while (write_state < 2) tick();
      want_rst_n = 0;
      ticks(7);
      want_rst_n = 1;
      read_id = start_read(ADDR_HARD_MASK);
      wait_access(id);
      if (access_aborted[id]) fail("write response lost in core reset");
      wait_access(read_id);
      expect_equal("HARD_MASK after core reset", access_data[read_id], 32'h01);
      read_register(ADDR_STATUS, value);
      if (cycle - core_release_cycle < CLEAR_CYCLES) expect_equal("STATUS during the clear", value, 32'h4);
      wait_clear();
      ticks(1500);
      if (offers.size() > 0 || holding) settle();
      ticks(200);
      check_status_registers();
      check_class_counts();

      // Set 0 again, then an AXI reset alone after one command
      offer_load(200);
      settle();
      sweep();
      offer_load(400);
      ticks(100);
      hold_rready = 1;
      read_id = start_read(ADDR_DIST_MASK);
      while (read_state < 3 || pins.s_axi_rvalid !== 1'b1) tick();
      first_accept = accepted;
      want_axi_rst_n = 0;
      ticks(8);
      if (accepted == first_accept) fail("no record taken during the AXI reset");
      hold_rready = 0;
      if (!access_aborted[read_id]) fail("read not abandoned by the AXI reset");
      want_axi_rst_n = 1;
      read_id = start_read(ADDR_HARD_MASK);
      wait_access(read_id);
      if (access_cycle[read_id] - axi_release_cycle < 2) fail("AXI read taken in the first cycle after the AXI reset");
      expect_equal("HARD_MASK after AXI reset", access_data[read_id], 32'h3F);
      settle();
      ticks(1500);
      if (model.outstanding(0) + model.outstanding(1) != 0) fail("results due with no sweep");
      check_status_registers();

      // The tables kept their histories
      sweep();
      check_status_registers();

      // AXI reset during a running sweep keeps the masks it copied
      write_masks(8'h07, 8'h3C, 8'hC0);
      offer_load(300);
      settle();
      ready_mode[0] = 1;
      ready_mode[1] = 1;
      write_register(ADDR_EVENTS, 32'h1);
      command();
      ticks(300);
      want_axi_rst_n = 0;
      ticks(6);
      want_axi_rst_n = 1;
      ticks(4);
      ready_mode[0] = 0;
      ready_mode[1] = 0;
      wait_sweep_done();
      check_class_counts();
      wait_results();
      check_status_registers();

      // Core reset during a running sweep abandons it
      offer_load(300);
      settle();
      ready_mode[0] = 1;
      ready_mode[1] = 1;
      write_register(ADDR_EVENTS, 32'h1);
      command();
      ticks(400);
      pulse_core_reset(5);
      ready_mode[0] = 0;
      ready_mode[1] = 0;
      wait_clear();
      ticks(400);
      check_status_registers();

      // Test mode without shift, where the reset pins act directly and the function is unchanged
      pins.test_mode = 1'b1;
      ticks(4);
      pulse_core_reset(3);
      read_register(ADDR_STATUS, value);
      expect_equal("STATUS during the clear in test mode", value, 32'h4);
      wait_clear();
      check_status_registers();
      write_masks(8'h03, 8'h3C, 8'hC0);
      offer_load(300);
      settle();
      sweep();
      check_status_registers();
      offer_load(200);
      ticks(60);
      want_axi_rst_n = 0;
      ticks(3);
      want_axi_rst_n = 1;
      read_id = start_read(ADDR_RET_MASK);
      wait_access(read_id);
      expect_equal("RET_MASK after AXI reset in test mode", access_data[read_id], 32'h3E);
      settle();
      sweep();
      check_status_registers();
      offer_load(200);
      ticks(80);
      want_rst_n = 0;
      want_axi_rst_n = 0;
      ticks(4);
      want_rst_n = 1;
      want_axi_rst_n = 1;
      wait_clear();
      check_status_registers();
      check_class_counts();

      // A core reset shorter than a clock period, while every partition streams overflow pulses
      plan = new();
      for (int p = 0; p < PARTS; p++) target[p] = full_burst_at(plan, p, p, p % 2);
      settle(100);
      check_status_registers();
      first_accept = accepted;
      for (int trial = 2; trial < 8; trial++)
        for (int p = 0; p < PARTS; p++) offer(make_record(2'(p), target[p], 3'(trial), '1));
      while (accepted < first_accept + 8) tick();
      ticks(40);
      short_core_reset = 1;
      tick();
      read_register(ADDR_STATUS, value);
      expect_equal("STATUS after a short core reset", value, 32'h4);
      wait_clear();
      settle();
      check_status_registers();
      pins.test_mode = 1'b0;
      ticks(4);
      offer_load(100);
      settle();
      sweep();
      check_status_registers();

      resets_during_drops();

      // Resets with results in flight between the partitions and the queues
      axi_reset_in_backlog();
      core_reset_in_backlog(0);
      core_reset_in_backlog(1);

      level_across_resets();
      reset_at_ready();
      reset_after_command();
      responses_at_axi_reset();
    endtask

    // CORE RESET AT A SEEN READY
    // rst_n falls an eighth of a period before an axi_clk edge, timed so that a read of SET_ID or PARITY_COUNT, or a
    // write of HARD_MASK, transfers at edge 1, 2, 3 or 4 after the fall. At edge 1 the master has already sampled the
    // ready high when the pin falls. Transfers up to edge 3 must be answered, a read with the value from before the
    // reset, and at edge 4 no channel may be ready, so the access waits for the release. One fall at edge 1 comes
    // with a pulse a quarter period long.
    task reset_at_ready();
      logic [11:0] addresses[3] = '{ADDR_SET_ID, ADDR_PARITY_COUNT, ADDR_HARD_MASK};
      case_name = "reset_at_ready";
      for (int kind = 0; kind < 3; kind++)
        for (int edge_number = 1; edge_number <= CORE_RESET_EDGE + 1; edge_number++)
          access_at_core_reset(addresses[kind], edge_number, kind == 1 && edge_number == 1);
      case_name = "";
    endtask

    task access_at_core_reset(logic [11:0] address, int edge_number, bit short_pulse);
      logic [31:0] held, value;
      longint transfer;
      string name, what;
      bit is_write;
      int id, waited;
      is_write = address == ADDR_HARD_MASK;
      name = address == ADDR_SET_ID ? "SET_ID" : address == ADDR_PARITY_COUNT ? "PARITY_COUNT" : "HARD_MASK";
      what = is_write ? $sformatf("write of 0x55 to %s", name) : $sformatf("read of %s", name);

      // Core-domain registers away from their reset values
      for (int i = 0; i < 3; i++) offer(make_record(2'(i), random_burst(), 3'd2, 64'h30, 1));
      settle(100);
      if (address == ADDR_SET_ID) sweep(0);
      check_status_registers();
      held = model.read_value(address);
      if (!is_write && held == 0) fail($sformatf("%s holds its reset value before the core reset", name));

      // Fall timed against the access, which is offered four AXI edges ahead
      while (pins.axi_clk !== 1'b1) tick();
      transfer = cycle + 9 + READ_LATENCY;
      late_fall_cycle = transfer - 2 * (edge_number - 1);
      late_rise = short_pulse;
      while (cycle < transfer - READ_LATENCY - 1) tick();
      id = is_write ? start_write(address, 32'h55) : start_read(address);
      while (cycle < transfer) tick();
      late_fall_cycle = -1;
      late_rise = 0;
      if (axi_edges - core_fall_base != edge_number)
        fail($sformatf("%s planned for AXI edge %0d after rst_n fell, which comes at edge %0d", what, edge_number,
                       axi_edges - core_fall_base));

      // Answered with the state before the reset up to edge 3
      if (edge_number <= CORE_RESET_EDGE) begin
        if (!access_cycle.exists(id) || access_cycle[id] != transfer)
          fail($sformatf("%s not taken at AXI edge %0d after rst_n fell", what, edge_number));
        waited = 0;
        while (!access_done[id]) begin
          tick();
          if (++waited > 40) begin
            fail($sformatf("no response to the %s at AXI edge %0d after rst_n fell", what, edge_number));
            finish_run();
          end
        end
        if (access_response[id] !== RESP_OKAY)
          fail($sformatf("%s at AXI edge %0d after rst_n fell answered %b, expected OKAY", what, edge_number, access_response[id]));
        if (!is_write && access_data[id] !== held)
          fail($sformatf("%s at AXI edge %0d after rst_n fell returned 0x%08h, expected 0x%08h from before the reset", what,
                         edge_number, access_data[id], held));
        $display("%s at AXI edge %0d after rst_n fell%s: %s 0x%08h", what, edge_number, short_pulse ? " for a quarter period" : "",
                 is_write ? "answered" : "read", is_write ? 32'(access_response[id]) : access_data[id]);
        if (!short_pulse) ticks(6);
        want_rst_n = 1;
      end else begin
        if (access_cycle.exists(id)) fail($sformatf("%s taken at AXI edge %0d after rst_n fell", what, edge_number));
        ticks(6);
        want_rst_n = 1;
        wait_access(id);
        if (access_edge[id] - core_release_edge != CORE_FIRST_TRANSFER)
          fail($sformatf("%s held over the core reset transferred at AXI edge %0d after rst_n rose, not at edge %0d", what,
                         access_edge[id] - core_release_edge, CORE_FIRST_TRANSFER));
        if (access_response[id] !== RESP_OKAY)
          fail($sformatf("%s held over the core reset answered %b, expected OKAY", what, access_response[id]));
        if (!is_write && access_data[id] !== access_expect[id])
          fail($sformatf("%s held over the core reset returned 0x%08h, expected 0x%08h", what, access_data[id], access_expect[id]));
      end

      // The reset is whole, and a mask write stays
      wait_clear();
      check_status_registers();
      check_class_counts();
      if (is_write) begin
        read_register(address, value);
        expect_equal($sformatf("%s after its write at AXI edge %0d after rst_n fell", name, edge_number), value, 32'h55);
        write_register(address, {24'h0, HARD_RESET});
      end
    endtask

    // AXI RESET AFTER A COMMAND
    // HARD_MASK 0x01 with the other masks 0 makes every cell of trial 0 alone hard, and the reset masks make it
    // intermittent. axi_rst_n falls between core edges 1 and 2 after the CMD write's transfer, then one core cycle
    // later each time up to edges 4 and 5, and last between the transfer edge and core edge 1. It rises two cycles
    // after it falls. Every fall comes after the transfer, so every result must come out on hf_* as hard.
    task reset_after_command();
      logic [25:0] burst;
      logic [31:0] value;
      logic [11:0] masks[3] = '{ADDR_HARD_MASK, ADDR_RET_MASK, ADDR_DIST_MASK};
      logic [7:0] resets[3] = '{HARD_RESET, RET_RESET, DIST_RESET};
      int id, after;
      longint transfer;
      case_name = "reset_after_command";
      for (int step = 1; step <= 5; step++) begin
        after = step % 5;
        write_masks(8'h01, 8'h00, 8'h00);
        for (int p = 0; p < PARTS; p++) begin
          burst = random_burst();
          offer(make_record(2'(p), burst, 3'd0, even_mask(burst)));
        end
        settle(200);
        check_status_registers();
        if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);

        // Command, then the reset
        hard_only = $sformatf("after a command and an AXI reset falling between core edges %0d and %0d after its transfer",
                              after, after + 1);
        id = start_write(ADDR_CMD, 32'h1);
        while (!access_cycle.exists(id)) tick();
        transfer = access_cycle[id];
        while (cycle < transfer + after) tick();
        want_axi_rst_n = 0;
        ticks(2);
        want_axi_rst_n = 1;
        $display("AXI reset falling between core edges %0d and %0d after a command: edge 1 is AXI edge %0d after the transfer",
                 after, after + 1, axi_fall_base + 1 - access_edge[id]);

        // The masks are back at their reset values, and the sweep runs with the written ones
        foreach (masks[m]) begin
          read_register(masks[m], value);
          expect_equal($sformatf("mask at 0x%03h after an AXI reset %0d core edges after a command", masks[m], after), value,
                       {24'h0, resets[m]});
        end
        wait_sweep_done();
        check_class_counts();
        wait_results();
        hard_only = "";
        check_status_registers();
      end
      case_name = "";
    endtask

    // RESPONSES AT AN AXI RESET
    // A read of ID and a write of 0x2A to HARD_MASK transfer while bready and rready are low, so both responses wait
    // when axi_rst_n falls between edges E0 and E1. The pin rises just after E1, or in the second round just after
    // E2, and bready and rready are high from E1 on. Neither response may be offered from the fall on, so bvalid
    // and rvalid must be low before E1 and at every edge up to the transfer of a read of HARD_MASK offered from the
    // first edge after the release, which must come at edge 6 after the rise. No write follows, so bvalid must stay
    // low until that read and one of ID have been answered.
    task responses_at_axi_reset();
      case_name = "responses_at_axi_reset";
      for (int low_edges = 1; low_edges <= 2; low_edges++) responses_in_reset(low_edges);
      case_name = "";
    endtask

    task responses_in_reset(int low_edges);
      int read_id, write_id, mask_id, id_id, edge_number;
      longint first;
      string held;
      held = low_edges == 1 ? "axi_rst_n low at E1 alone" : "axi_rst_n low at E1 and E2";

      // Both responses waiting at E0
      hold_rready = 1;
      hold_bready = 1;
      read_id = start_read(ADDR_ID);
      write_id = start_write(ADDR_HARD_MASK, 32'h2A);
      while (read_state < 3 || write_state < 3 || pins.axi_clk !== 1'b0) tick();
      if (pins.s_axi_rvalid !== 1'b1 || pins.s_axi_bvalid !== 1'b1)
        fail($sformatf("responses not waiting at E0: s_axi_rvalid %b s_axi_bvalid %b", pins.s_axi_rvalid,
                       pins.s_axi_bvalid));
      first = axi_edges;
      want_axi_rst_n = 0;

      // The fall comes half a core period after E0, and the responses must be gone before the next clock edge.
      tick();
      if (pins.axi_rst_n !== 1'b0 || axi_edges != first) fail("axi_rst_n not low between E0 and E1");
      responses_low($sformatf("%0.3f ns after axi_rst_n fell, before E1", period_ns / 4.0), held);
      if (!access_aborted[read_id] || !access_aborted[write_id]) fail("read or write not abandoned by the AXI reset");

      // Every edge from E1 to the transfer of the first read after the release
      hold_rready = 0;
      hold_bready = 0;
      idle_ready = 1;
      for (edge_number = 1; edge_number <= low_edges + AXI_FIRST_TRANSFER + 2; edge_number++) begin
        do tick(); while (pins.axi_clk !== 1'b0);
        if (axi_edges != first + edge_number)
          fail($sformatf("E%0d is AXI edge %0d, not %0d", edge_number, axi_edges, first + edge_number));
        if (edge_number == 1) begin
          pins.s_axi_rready = 1'b1;
          pins.s_axi_bready = 1'b1;
        end
        responses_low(edge_number <= low_edges ? $sformatf("at E%0d, with axi_rst_n low", edge_number)
                      : $sformatf("at E%0d, edge %0d after axi_rst_n rose", edge_number, edge_number - low_edges), held);
        if (edge_number == low_edges) begin
          want_axi_rst_n = 1;
          mask_id = start_read(ADDR_HARD_MASK);
          id_id = start_read(ADDR_ID);
        end
        if (access_edge.exists(mask_id)) break;
      end
      if (!access_edge.exists(mask_id)) begin
        fail($sformatf("read of HARD_MASK offered from the release not taken by E%0d", edge_number - 1));
        finish_run();
      end

      // The reads are answered with the reset masks, and no write response comes
      while (!access_done[id_id]) begin
        do tick(); while (pins.axi_clk !== 1'b0);
        edge_number++;
        response_low("s_axi_bvalid", pins.s_axi_bvalid,
                     $sformatf("at E%0d, edge %0d after axi_rst_n rose, with no write since the reset (%s)", edge_number,
                               edge_number - low_edges, held));
        if (edge_number > low_edges + 40) begin
          fail("reads after the AXI reset not answered within 40 AXI edges");
          finish_run();
        end
      end
      check_first_transfer(mask_id, axi_release_edge, AXI_FIRST_TRANSFER,
                           $sformatf("read of HARD_MASK after responses cleared with %s", held));
      expect_equal($sformatf("HARD_MASK after an AXI reset with %s", held), access_data[mask_id], {24'h0, HARD_RESET});
      expect_equal($sformatf("ID after an AXI reset with %s", held), access_data[id_id], ID_VALUE);
      if (access_response[mask_id] !== RESP_OKAY || access_response[id_id] !== RESP_OKAY)
        fail($sformatf("reads after an AXI reset with %s answered %b and %b, expected OKAY", held,
                       access_response[mask_id], access_response[id_id]));
      idle_ready = 0;
      check_status_registers();
    endtask

    // bvalid and rvalid at the coming axi_clk edge, or at the time named
    function void responses_low(string when, string held);
      response_low("s_axi_rvalid", pins.s_axi_rvalid, $sformatf("%s (%s)", when, held));
      response_low("s_axi_bvalid", pins.s_axi_bvalid, $sformatf("%s (%s)", when, held));
    endfunction

    // Each level has its own format, because Verilator folds a choice between two words of different lengths
    // into one padded vector.
    function void response_low(string name, logic value, string when);
      if (value === 1'b1) fail($sformatf("%s high %s", name, when));
      else if (value !== 1'b0) fail($sformatf("%s unknown %s", name, when));
    endfunction

    // Core reset alone, then AXI reset alone, each in a burst of double drops in one partition, with a read of its
    // count offered from the first cycle after the release. The core reset leaves 0. The AXI reset leaves the count
    // running, so the read must give every drop up to its edge, two a cycle from a read before the reset. Starts
    // with the tables empty.
    task resets_during_drops();
      logic [31:0] value;
      longint value_at, expected;
      int read_id;

      // Core reset
      write_register(ADDR_EVENTS, 32'hF0);
      offer_drop_burst(1, 8);
      wait_drops(1, value);
      ticks(60);
      want_rst_n = 0;
      ticks(4);
      want_rst_n = 1;
      read_id = start_read(ADDR_OVERFLOW_COUNT + 12'h4);
      wait_access(read_id);
      check_first_transfer(read_id, core_release_edge, CORE_FIRST_TRANSFER, "read of OVERFLOW_COUNT1 after the core reset");
      expect_equal("OVERFLOW_COUNT1 after a core reset during drops", access_data[read_id], 32'h0);
      check_register(ADDR_EVENTS, "EVENTS after a core reset during drops");
      wait_clear();
      settle();
      check_status_registers();
      sweep();
      check_status_registers();

      // AXI reset
      offer_drop_burst(2, 8);
      wait_drops(2, value);
      ticks(20);
      expect_drop_rate(2, "before the AXI reset", value, value_at);
      want_axi_rst_n = 0;
      ticks(24);
      want_axi_rst_n = 1;
      read_id = start_read(ADDR_OVERFLOW_COUNT + 12'h8);
      wait_access(read_id);
      check_first_transfer(read_id, axi_release_edge, AXI_FIRST_TRANSFER, "read of OVERFLOW_COUNT2 after the AXI reset");
      expected = value + 2 * (access_cycle[read_id] - value_at);
      if (access_data[read_id] != expected)
        fail($sformatf("OVERFLOW_COUNT2 is %0d after an AXI reset during drops, expected %0d", access_data[read_id],
                       expected));
      if (model.overflow_count[2] - expected < 2 * READ_SPACING)
        fail("drop burst nearly over at the read after the AXI reset");
      settle();
      check_status_registers();
      sweep();
      check_status_registers();
    endtask

    // RESETS WITH RESULTS IN FLIGHT
    // Per partition and block of 64 sets, one burst of 64 trial-0 cells and a shadow burst of other-trial cells in
    // the same sets, so that hard and log results alternate in sweep order. Under HARD_MASK 0x01 every trial-0 cell
    // is hard, and the log trials give retention, disturb or intermittent cells.
    function void offer_result_pairs(int blocks);
      wfl_reference plan;
      logic [22:0] tag;
      logic [8:0] fold;
      logic [25:0] burst;
      logic [2:0] log_trial[3] = '{3'd1, 3'd3, 3'd6};
      logic [95:0] hard_record[PARTS], log_record[PARTS];
      plan = new();
      for (int block = 0; block < blocks; block++) begin
        for (int p = 0; p < PARTS; p++) begin
          tag = random32() & 23'h7FFFFF;
          fold = tag_fold(tag);
          burst = {tag, 3'(block) ^ fold[8:6]};
          hard_record[p] = make_record(2'(p), burst, 3'd0, '1);
          log_record[p] = shadow_record(p, burst, '1, same_lane_tag(tag), log_trial[(block + p) % 3]);
        end
        for (int step = 0; step < 2; step++)
          for (int p = 0; p < PARTS; p++) offer_planned(plan, (step == block % 2) ? hard_record[p] : log_record[p]);
      end
      if (plan.overflows != 0 || plan.misses != 128 * blocks * PARTS)
        fail($sformatf("result plan gave %0d cells and %0d overflows", plan.misses, plan.overflows));
    endfunction

    // Takes the order of the next sweep's results from the model, with the masks that the command will copy.
    function void note_result_order();
      for (int p = 0; p < PARTS; p++) begin
        result_kind[p].delete();
        for (int q = 0; q < 2; q++) part_taken[q][p] = 0;
        for (int l = 0; l < LANES; l++)
          for (int s = 0; s < SETS; s++)
            for (int w = 0; w < 2; w++)
              if (model.way_valid[p][l][s][w])
                result_kind[p].push_back(classify(model.way_history[p][l][s][w], model.hard_mask, model.ret_mask,
                                                  model.dist_mask) != 2'd0);
      end
    endfunction

    // A partition emits its results in sweep order, so once its k-th log result is taken, every hard result before
    // that one has left the partition. With the log results stopped behind a hard result, at least one hard result
    // before the next log result is still inside. The two bounds meet where hard and log results alternate.
    function void hard_past_partitions(output int lower, output int upper);
      int logs, between;
      lower = 0;
      between = 0;
      for (int p = 0; p < PARTS; p++) begin
        logs = 0;
        foreach (result_kind[p][i]) begin
          if (logs > part_taken[1][p]) break;
          if (result_kind[p][i]) logs++;
          else if (logs == part_taken[1][p]) between++;
          else lower++;
        end
      end
      upper = lower + between - PARTS;
    endfunction

    // Waits with hf_ready low until the log results stop, with every partition stalled behind a hard result. The
    // hard results past the partitions' emitters must then fill exactly the queue, and for each partition its
    // register at the band, the dock's skid register and the partition's port and skid registers.
    task wait_hard_backlog();
      longint last;
      int quiet, waited, past, most;
      logic [31:0] value;
      last = results_taken[1];
      quiet = 0;
      waited = 0;
      while (quiet < 300) begin
        tick();
        if (results_taken[1] != last) begin
          last = results_taken[1];
          quiet = 0;
        end else quiet++;
        if (++waited > 8000) begin
          fail("log results still flowing 8,000 cycles into the sweep with hf_ready low");
          finish_run();
        end
      end
      if (cut_pending) fail("no log result left before the hard-fail queue backed up");
      for (int p = 0; p < PARTS; p++)
        if (model.expected[1][p].size() == 0)
          fail($sformatf("partition %0d sent its last log result before the hard-fail queue backed up", p));
      if (pins.hf_valid !== 1'b1) fail("hf_valid low with the hard-fail queue backed up");
      hard_past_partitions(past, most);
      if (past > QUEUE_HOLD + 4 * PARTS || most < QUEUE_HOLD + 4 * PARTS)
        fail($sformatf("%0d to %0d hard results past the partitions' emitters when the log results stopped, not %0d",
                       past, most, QUEUE_HOLD + 4 * PARTS));
      read_register(ADDR_STATUS, value);
      expect_equal("STATUS with the hard-fail queue backed up", value, 32'h2);
      read_register(ADDR_EVENTS, value);
      if (value[0] !== 1'b0) fail("SWEEP_DONE set with the hard-fail queue backed up");
      $display("hard-fail backlog at cycle %0d: %0d to %0d hard results past the partitions, %0d of %0d log results taken",
               cycle, past, most, part_taken[1][0] + part_taken[1][1] + part_taken[1][2] + part_taken[1][3],
               part_taken[1][0] + part_taken[1][1] + part_taken[1][2] + part_taken[1][3] + model.outstanding(1));
    endtask

    // An access offered from the first axi_clk edge after a release must transfer at the first edge that the
    // release allows.
    function void check_first_transfer(int id, longint release_edge, int first, string what);
      longint edges;
      edges = access_edge[id] - release_edge;
      if (access_offered[id] - release_edge != 1)
        fail($sformatf("%s first offered at AXI edge %0d after release", what, access_offered[id] - release_edge));
      if (edges != first) fail($sformatf("%s transferred at AXI edge %0d after release, not at edge %0d", what, edges, first));
      else $display("%s offered from the first AXI edge after release, transferred at edge %0d", what, edges);
    endfunction

    // Fills a set whose sweep backs up the hard-fail queue, and commands it with hf_ready low.
    task start_hard_backlog(int parity_drops = 0);
      write_masks(8'h01, 8'h0E, 8'hF0);
      offer_result_pairs(5);
      for (int i = 0; i < parity_drops; i++) offer(make_record(2'(i), random_burst(), 3'd2, 64'h30, 1));
      settle();
      check_status_registers();
      if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
      ready_mode[0] = 1;
      note_result_order();
      command();
      wait_hard_backlog();
    endtask

    // AXI reset alone with the hard-fail queue backed up. The sweep drains during the reset and keeps its masks.
    task axi_reset_in_backlog();
      int read_id, write_id;
      longint hard_before, log_before;
      start_hard_backlog(2);
      command(0);
      hold_rready = 1;
      read_id = start_read(ADDR_SET_ID);
      while (read_state < 3 || pins.s_axi_rvalid !== 1'b1) tick();
      hard_before = results_taken[0];
      log_before = results_taken[1];
      want_axi_rst_n = 0;
      ticks(40);
      ready_mode[0] = 2;
      ready_percent[0] = 50;
      ready_longest[0] = 8;
      ticks(161);
      hold_rready = 0;
      if (!access_aborted[read_id]) fail("read response not abandoned by the AXI reset");
      if (results_taken[0] == hard_before || results_taken[1] == log_before)
        fail("no hard or no log result taken during the AXI reset");

      // First AXI cycle after release
      want_axi_rst_n = 1;
      read_id = start_read(ADDR_HARD_MASK);
      write_id = start_write(ADDR_RET_MASK, 32'h1E);
      wait_access(read_id);
      wait_access(write_id);
      check_first_transfer(read_id, axi_release_edge, AXI_FIRST_TRANSFER, "read of HARD_MASK after the AXI reset");
      check_first_transfer(write_id, axi_release_edge, AXI_FIRST_TRANSFER, "write of RET_MASK after the AXI reset");
      expect_equal("HARD_MASK after the AXI reset", access_data[read_id], 32'h3F);

      wait_sweep_done();
      check_class_counts();
      wait_results();
      ready_mode[0] = 0;
      check_status_registers();
    endtask

    // Core reset alone with the hard-fail queue backed up, or while the backlog drains. A read response is due
    // across the reset, and a record and two AXI accesses are offered from the first cycle after it.
    task core_reset_in_backlog(bit draining);
      int read_id, write_id;
      longint taken, hard_before;
      start_hard_backlog();
      if (draining) begin
        ready_mode[0] = 2;
        ready_percent[0] = 50;
        ready_longest[0] = 6;
        hard_before = results_taken[0];
        ticks(97);
        if (results_taken[0] == hard_before) fail("no hard result taken while the backlog drains");
      end
      hold_rready = 1;
      read_id = start_read(ADDR_HARD_MASK);
      while (read_state < 3 || pins.s_axi_rvalid !== 1'b1) tick();
      want_rst_n = 0;
      ready_mode[0] = 0;
      ticks(3);
      hold_rready = 0;
      ticks(4);
      if (!access_done[read_id] || access_aborted[read_id]) fail("read response lost in the core reset");
      else expect_equal("HARD_MASK read across the core reset", access_data[read_id], 32'h01);
      taken = results_taken[0] + results_taken[1];

      // First cycle after release
      want_rst_n = 1;
      offer_result_pairs(5);
      read_id = start_read(ADDR_STATUS);
      write_id = start_write(ADDR_DIST_MASK, 32'hF2);
      tick();
      if (cycle != core_release_cycle || pins.in_valid !== 1'b1)
        fail("no record offered in the first cycle after the core reset");
      wait_access(read_id);
      wait_access(write_id);
      check_first_transfer(read_id, core_release_edge, CORE_FIRST_TRANSFER, "read of STATUS after the core reset");
      check_first_transfer(write_id, core_release_edge, CORE_FIRST_TRANSFER, "write of DIST_MASK after the core reset");
      expect_equal("STATUS in the clear after the core reset", access_data[read_id], 32'h4);

      // Nothing of the old set
      wait_clear();
      ticks(300);
      if (results_taken[0] + results_taken[1] != taken) fail("results taken after the core reset before a sweep");
      settle();
      check_status_registers();
      check_class_counts();

      // The next set, swept through a stalling hard port
      ready_mode[0] = 2;
      ready_percent[0] = 40;
      ready_longest[0] = 40;
      sweep();
      ready_mode[0] = 0;
      check_status_registers();
    endtask

    // Cells at one set for the forwarding cases.
    function logic [31:0] set_cell(int set, int lane);
      return entry_key(tag_for(set, lane), 9'(set));
    endfunction

    // One update in the lane that the case does not use, or in another set of the same lane.
    function void offer_fillers(int part, int lane, int count, ref bit used[512]);
      int set;
      logic [31:0] key;
      for (int i = 0; i < count; i++) begin
        do set = random_below(512);
        while (used[set]);
        used[set] = 1;
        key = set_cell(set, (i % 2) ? lane : 1 - lane);
        offer(cell_record(part, key, 3'(random_below(8))));
      end
    endfunction

    function int fresh_set(ref bit used[512]);
      int set;
      do set = random_below(512);
      while (used[set]);
      used[set] = 1;
      return set;
    endfunction

    // Two cells fill a set, then a third misses it.
    function void hazard_overflow(int part, int lane);
      bit used[512];
      int set;
      logic [31:0] a, b, c;
      foreach (used[i]) used[i] = 0;
      set = fresh_set(used);
      a = set_cell(set, lane);
      b = set_cell(set, lane);
      c = set_cell(set, lane);
      offer(cell_record(part, a, 3'd0));
      offer(cell_record(part, b, 3'd0));
      offer(cell_record(part, c, 3'd0));
    endfunction

    function void hazard_cases(int part, int lane);
      bit used[512];
      int set;
      logic [31:0] a, b, c;
      foreach (used[i]) used[i] = 0;
      for (int distance = 1; distance <= 4; distance++) begin
        // hit after hit
        set = fresh_set(used);
        a = set_cell(set, lane);
        offer(cell_record(part, a, 3'd0));
        offer_fillers(part, lane, distance - 1, used);
        offer(cell_record(part, a, 3'd1));
        // two misses
        set = fresh_set(used);
        a = set_cell(set, lane);
        b = set_cell(set, lane);
        offer(cell_record(part, a, 3'd2));
        offer_fillers(part, lane, distance - 1, used);
        offer(cell_record(part, b, 3'd3));
        // a third miss to a full set, then hits behind the dropped update
        set = fresh_set(used);
        a = set_cell(set, lane);
        b = set_cell(set, lane);
        c = set_cell(set, lane);
        offer(cell_record(part, a, 3'd0));
        offer(cell_record(part, b, 3'd1));
        offer_fillers(part, lane, distance - 1, used);
        offer(cell_record(part, c, 3'd2));
        offer(cell_record(part, a, 3'd4));
        offer(cell_record(part, b, 3'd5));
        offer(cell_record(part, c, 3'd6));
        // miss then hit at this distance
        set = fresh_set(used);
        a = set_cell(set, lane);
        b = set_cell(set, lane);
        offer(cell_record(part, a, 3'd7));
        offer(cell_record(part, b, 3'd6));
        offer_fillers(part, lane, distance - 1, used);
        offer(cell_record(part, b, 3'd5));
        offer_fillers(part, lane, distance - 1, used);
        offer(cell_record(part, a, 3'd3));
      end
      // a chain of hits, one per cycle
      set = fresh_set(used);
      a = set_cell(set, lane);
      for (int t = 0; t < 8; t++) offer(cell_record(part, a, 3'(t)));
      // two cells taking turns with a third that overflows
      set = fresh_set(used);
      a = set_cell(set, lane);
      b = set_cell(set, lane);
      c = set_cell(set, lane);
      offer(cell_record(part, a, 3'd0));
      offer(cell_record(part, b, 3'd1));
      offer(cell_record(part, a, 3'd2));
      offer(cell_record(part, b, 3'd3));
      offer(cell_record(part, c, 3'd4));
      offer(cell_record(part, a, 3'd5));
      offer(cell_record(part, b, 3'd6));
      offer(cell_record(part, c, 3'd7));
      // a repeat that the filter removes, between two hits
      set = fresh_set(used);
      a = set_cell(set, lane);
      b = set_cell(set, lane);
      offer(cell_record(part, a, 3'd1));
      offer(cell_record(part, b, 3'd1));
      offer(cell_record(part, a, 3'd1));
      offer(cell_record(part, b, 3'd2));
      // hits three cycles apart, the distance where read and write share an edge
      set = fresh_set(used);
      a = set_cell(set, lane);
      b = set_cell(set, lane);
      for (int t = 0; t < 4; t++) begin
        offer(cell_record(part, (t % 2) ? b : a, 3'(t)));
        offer_fillers(part, lane, 2, used);
      end
      offer(cell_record(part, a, 3'd7));
      offer(cell_record(part, b, 3'd7));
    endfunction

    // A tag for the set whose cell sits mid-record, so that lane bits can issue before and after it.
    function logic [22:0] ordered_tag(int set, int lane);
      logic [22:0] tag;
      logic [8:0] place;
      do begin
        tag = tag_for(set, lane);
        place = 9'(set) ^ tag_fold(tag);
      end while (place[5:0] < 6'd16 || place[5:0] > 6'd47);
      return tag;
    endfunction

    // A record of one tag whose lane bits issue in order, the k-th of them (from 1) at the given set. Its other
    // bits go to sets that no case uses where it can.
    function logic [95:0] ordered_record(int part, int lane, int set, logic [22:0] tag, logic [2:0] trial, int k,
                                         int after, ref bit used[512]);
      logic [8:0] place;
      logic [25:0] burst;
      logic [63:0] in_lane, mask;
      int below, above, index;
      place = 9'(set) ^ tag_fold(tag);
      burst = {tag, place[8:6]};
      in_lane = lane_positions(burst, lane);
      mask = 64'h1 << place[5:0];
      below = 0;
      above = 0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int m = int'(place[5:0]) - 1; m >= 0 && below < k - 1; m--) begin
          index = key_index(cell_key(burst, m));
          if (in_lane[m] && !mask[m] && (pass == 1 || !used[index])) begin
            mask[m] = 1'b1;
            used[index] = 1;
            below++;
          end
        end
        for (int m = int'(place[5:0]) + 1; m < 64 && above < after; m++) begin
          index = key_index(cell_key(burst, m));
          if (in_lane[m] && !mask[m] && (pass == 1 || !used[index])) begin
            mask[m] = 1'b1;
            used[index] = 1;
            above++;
          end
        end
      end
      if (below != k - 1 || above != after) fail("ordered record short of lane bits");
      return make_record(2'(part), burst, trial, mask);
    endfunction

    // Updates to one set at lane distances 1 to 4, with the expander kept busy by the records' other bits.
    function void ordered_cases(int part, int lane);
      bit used[512];
      int set;
      logic [22:0] a, b, c;
      foreach (used[i]) used[i] = 0;
      for (int distance = 1; distance <= 4; distance++) begin
        // hit after hit
        set = fresh_set(used);
        a = ordered_tag(set, lane);
        offer(ordered_record(part, lane, set, a, 3'd0, 3, 0, used));
        offer(ordered_record(part, lane, set, a, 3'd1, distance, 1, used));
        // two misses
        set = fresh_set(used);
        a = ordered_tag(set, lane);
        b = ordered_tag(set, lane);
        offer(ordered_record(part, lane, set, a, 3'd2, 3, 0, used));
        offer(ordered_record(part, lane, set, b, 3'd3, distance, 0, used));
        // a third miss, then a hit behind the dropped update
        c = ordered_tag(set, lane);
        offer(ordered_record(part, lane, set, c, 3'd4, distance, 0, used));
        offer(ordered_record(part, lane, set, b, 3'd5, distance, 2, used));
        offer(ordered_record(part, lane, set, a, 3'd6, distance, 0, used));
        // a miss, then hits on both ways
        set = fresh_set(used);
        a = ordered_tag(set, lane);
        b = ordered_tag(set, lane);
        offer(ordered_record(part, lane, set, a, 3'd7, 4, 0, used));
        offer(ordered_record(part, lane, set, b, 3'd0, distance, 0, used));
        offer(ordered_record(part, lane, set, a, 3'd1, distance, 0, used));
        offer(ordered_record(part, lane, set, b, 3'd2, distance, 0, used));
      end
    endfunction

    task test_hazards();
      cycle_budget = 16000;
      start();
      hazard_cases(0, 0);
      hazard_cases(0, 1);
      hazard_cases(3, 0);
      offer_gap(30);
      hazard_cases(2, 1);
      offer_gap(30);
      ordered_cases(1, 0);
      ordered_cases(1, 1);
      ordered_cases(2, 0);
      settle();
      check_status_registers();
      sweep();
      check_status_registers();

      // The other lanes of every partition
      hazard_cases(1, 0);
      hazard_cases(1, 1);
      hazard_cases(2, 0);
      offer_gap(30);
      hazard_cases(3, 1);
      offer_gap(30);
      ordered_cases(0, 0);
      ordered_cases(0, 1);
      ordered_cases(2, 1);
      ordered_cases(3, 0);
      ordered_cases(3, 1);
      settle();
      check_status_registers();
      sweep();
      check_status_registers();

      forward_cases();
      settle();
      check_status_registers();
      sweep();
      check_status_registers();
    endtask

    // Hits forwarded from each write stage to each way, in every lane. Two cells fill a set first. Later a long
    // record ends on one of them, one-bit records in other sets fill the gap, and the same cell comes again.
    task forward_cases();
      bit used[PARTS * LANES][512];
      int set[PARTS * LANES][2][3];
      logic [22:0] tag[PARTS * LANES][2][3][2];
      int chain;
      for (int p = 0; p < PARTS; p++)
        for (int l = 0; l < LANES; l++) begin
          chain = LANES * p + l;
          for (int w = 0; w < 2; w++)
            for (int d = 0; d < 3; d++) begin
              set[chain][w][d] = fresh_set(used[chain]);
              tag[chain][w][d][0] = ordered_tag(set[chain][w][d], l);
              do tag[chain][w][d][1] = ordered_tag(set[chain][w][d], l);
              while (tag[chain][w][d][1] == tag[chain][w][d][0]);
              offer(cell_record(p, entry_key(tag[chain][w][d][0], 9'(set[chain][w][d])), 3'd0));
              offer(cell_record(p, entry_key(tag[chain][w][d][1], 9'(set[chain][w][d])), 3'd1));
            end
        end
      settle();
      for (int p = 0; p < PARTS; p++)
        for (int l = 0; l < LANES; l++) begin
          chain = LANES * p + l;
          for (int w = 0; w < 2; w++)
            for (int d = 0; d < 3; d++) begin
              offer(ordered_record(p, l, set[chain][w][d], tag[chain][w][d][w], 3'd2, 6, 0, used[chain]));
              for (int f = 0; f < d; f++) offer(cell_record(p, set_cell(fresh_set(used[chain]), l), 3'd4));
              offer(cell_record(p, entry_key(tag[chain][w][d][w], 9'(set[chain][w][d])), 3'd5));
            end
        end
    endtask

    task test_lane_fill();
      logic [22:0] tags[4];
      logic [22:0] tag;
      logic [25:0] burst;
      int part;
      logic [95:0] repeats[$];
      logic [2:0] trial;
      cycle_budget = 64000;
      part = 1;
      start();
      // Two tags of each lane parity give two cells in every set of lane 0.
      for (int i = 0; i < 4; i++) begin
        do tag = random32() & 23'h7FFFFF;
        while (tag_lane(tag) != i[1] || (i % 2 == 1 && tag == tags[i - 1]));
        tags[i] = tag;
      end
      for (int i = 0; i < 4; i++)
        for (int column = 0; column < 8; column++) begin
          burst = {tags[i], 3'(column)};
          offer(make_record(2'(part), burst, 3'(random_below(8)), lane_positions(burst, 0)));
          if (random_below(4) == 0) begin
            trial = random_below(8);
            repeats.push_back(make_record(2'(part), burst, trial, lane_positions(burst, 0)));
          end
        end
      foreach (repeats[i]) offer(repeats[i]);
      settle(200);
      for (int p = 0; p < PARTS; p++)
        for (int s = 0; s < SETS; s++)
          if (model.occupancy(p, 0, s) != (p == part ? 2 : 0) || model.occupancy(p, 1, s) != 0)
            fail($sformatf("fill plan wrong at partition %0d set %0d", p, s));
      check_status_registers();
      // One more cell to a full set
      do tag = random32() & 23'h7FFFFF;
      while (tag == tags[0] || tag == tags[1] || tag == tags[2] || tag == tags[3]);
      burst = {tag, 3'(random_below(8))};
      offer(make_record(2'(part), burst, 3'd5, pick_positions(lane_positions(burst, 0), 1)));
      settle();
      if (model.overflow_count[part] != 1) fail("fill plan did not give one overflow");
      check_overflow_count(part);
      check_register(ADDR_EVENTS, "EVENTS");
      check_status_registers();
      sweep();
      check_status_registers();

      saturate_overflow(3);
    endtask

    // Every set of one partition full, then new bursts with every mask bit set until its count has saturated and
    // several hundred drops more have come. A clear then restarts the count. Starts with the tables empty.
    task saturate_overflow(int part);
      wfl_reference plan;
      logic [25:0] burst;
      plan = new();
      for (int t = 0; t < FILTER_ENTRIES; t++) void'(full_burst_at(plan, part, t / 2, t % 2));
      settle(100);
      write_register(ADDR_EVENTS, 32'h10 << part);
      for (int i = 0; i < 1030; i++) begin
        burst = random_burst();
        offer(make_record(2'(part), burst, 3'(i), '1));
      end
      settle();
      $display("OVERFLOW_COUNT%0d saturated by %0d drops", part, model.overflow_drops[part]);
      if (model.overflow_drops[part] < 16'hFFFF + 256)
        fail($sformatf("saturation plan gave %0d drops", model.overflow_drops[part]));
      check_overflow_count(part);
      check_register(ADDR_EVENTS, "EVENTS with a saturated count");
      write_register(ADDR_EVENTS, 32'h10 << part);
      ticks(10);
      check_overflow_count(part);
      overflow_burst(part, 3, 2);
      settle();
      check_status_registers();
      sweep(0);
      check_status_registers();
    endtask

    task test_two_sets();
      logic [95:0] records[$];
      logic [25:0] burst;
      logic [63:0] mask;
      logic [7:0] pattern;
      cycle_budget = 20000;
      start();
      // Per partition 15 records, fewer than the filter's entries
      for (int p = 0; p < PARTS; p++)
        for (int style = 0; style < 4; style++) begin
          burst = random_burst();
          mask = pick_positions(64'hFFFF_FFFF_FFFF_FFFF, 1 + random_below(6));
          case (style)
            0: pattern = 8'hFF;
            1: pattern = 8'h38;
            2: pattern = 8'hC0;
            default: pattern = 8'h14;
          endcase
          for (int t = 0; t < 8; t++)
            if (pattern[t]) records.push_back(make_record(2'(p), burst, 3'(t), mask));
        end
      for (int i = records.size() - 1; i > 0; i--) begin
        int other;
        logic [95:0] swap;
        other = random_below(i + 1);
        swap = records[i];
        records[i] = records[other];
        records[other] = swap;
      end
      foreach (records[i]) offer(records[i]);
      settle();
      sweep();
      check_status_registers();
      foreach (records[i]) offer(records[i]);
      settle();
      sweep();
      check_status_registers();

      // Repeats of one burst queued at the filter while the expander is busy
      for (int round = 0; round < FILTER_ENTRIES + 1; round++)
        for (int p = 0; p < PARTS; p++) offer_queued_repeats(p);
      settle();
      check_status_registers();
      sweep();
      check_status_registers();

      filter_compare();
    endtask

    // A record with eight bits in each lane, then three more of its burst and trial, each with new bits only.
    function void offer_queued_repeats(int part);
      logic [25:0] burst;
      logic [63:0] left, mask;
      logic [2:0] trial;
      burst = random_burst();
      trial = random_below(8);
      mask = pick_positions(lane_positions(burst, 0), 8) | pick_positions(lane_positions(burst, 1), 8);
      left = ~mask;
      offer(make_record(2'(part), burst, trial, mask));
      for (int i = 0; i < 3; i++) begin
        mask = pick_positions(left, 3);
        left &= ~mask;
        offer(make_record(2'(part), burst, trial, mask));
      end
    endfunction

    // Every comparator of the filter, for every key bit and both of its values. A round fills the sixteen entries
    // with records that differ from a centre record in one bit each, then sends the centre, which must match none.
    task filter_compare();
      wfl_reference plan;
      bit covered[PARTS][FILTER_ENTRIES][58];   // by entry, and by bit + 29 * its value in the centre
      int left[PARTS];
      logic [95:0] records[PARTS][$];
      logic [28:0] centre, near;
      logic [63:0] mask;
      bit taken[29];
      int item[FILTER_ENTRIES];
      int entry, first_entry, rounds;
      plan = new();
      foreach (left[p]) left[p] = FILTER_ENTRIES * 58;
      rounds = 0;
      while ((left[0] | left[1] | left[2] | left[3]) != 0) begin
        for (int p = 0; p < PARTS; p++) begin
          records[p].delete();
          if (left[p] == 0) continue;
          foreach (taken[b]) taken[b] = 0;
          for (int k = 0; k < FILTER_ENTRIES; k++) begin
            entry = (plan.filter_pointer[p] + k) % FILTER_ENTRIES;
            item[k] = -1;
            for (int i = 0; i < 58 && item[k] < 0; i++)
              if (!covered[p][entry][i] && !taken[i % 29]) item[k] = i;
            for (int i = 0; i < 29 && item[k] < 0; i++)
              if (!taken[i]) item[k] = i;
            taken[item[k] % 29] = 1;
            if (!covered[p][entry][item[k]]) begin
              covered[p][entry][item[k]] = 1;
              left[p]--;
            end
          end
          centre = 29'(random32());
          for (int k = 0; k < FILTER_ENTRIES; k++) centre[item[k] % 29] = (item[k] >= 29);
          mask = 64'h1 << random_below(64);
          for (int k = 0; k < FILTER_ENTRIES; k++) begin
            near = centre;
            near[item[k] % 29] = ~near[item[k] % 29];
            records[p].push_back(make_record(2'(p), near[28:3], near[2:0], mask));
          end
          records[p].push_back(make_record(2'(p), centre[28:3], centre[2:0], mask));
          first_entry = plan.filter_pointer[p];
          foreach (records[p][i]) plan.record(records[p][i]);
          if (plan.filter_pointer[p] != (first_entry + FILTER_ENTRIES + 1) % FILTER_ENTRIES)
            fail("filter plan: a record of the round did not take an entry");
        end
        for (int k = 0; k <= FILTER_ENTRIES; k++)
          for (int p = 0; p < PARTS; p++)
            if (records[p].size() > k) offer(records[p][k]);
        rounds++;
      end
      $display("filter comparators covered in %0d rounds", rounds);
      settle();
      check_status_registers();
      sweep();
      check_status_registers();
    endtask

    task test_sweep_cmd();
      int id;
      longint sent;
      logic [31:0] value;
      cycle_budget = 34000;
      start();
      plan_load();

      // Command under full load, and a second one during the sweep
      offer_load(1600);
      while (accepted < 500) tick();
      id = start_write(ADDR_CMD, 32'h1);
      while (write_state < 2) tick();
      sent = cycle;
      while (pins.in_ready === 1'b1) begin
        tick();
        if (cycle - sent > 12) begin
          fail("in_ready still high 12 cycles after the command");
          break;
        end
      end
      wait_access(id);
      ready_mode[1] = 2;
      ready_percent[1] = 50;
      ready_longest[1] = 20;
      while (results_taken[0] + results_taken[1] < 100) tick();
      command(0);
      wait_sweep_done();
      check_class_counts();
      ready_mode[1] = 0;
      wait_results();
      check_status_registers();
      write_register(ADDR_EVENTS, 32'h3);
      ticks(1500);
      check_status_registers();
      settle();

      // New masks written while the drain still runs
      write_masks(8'h03, 8'h38, 8'h40);
      for (int i = 0; i < 6; i++) offer(make_record(2'd2, random_burst(), 3'(i), 64'hFFFF_FFFF_FFFF_FFFF));
      while (offers.size() > 3) tick();
      command();
      write_masks(8'h81, 8'h06, 8'hE0);
      read_register(ADDR_STATUS, value);
      if (value[1:0] == 2'b00) fail($sformatf("STATUS 0x%08h shows no sweep right after the command", value));
      wait_sweep_done();
      check_class_counts();
      wait_results();
      check_status_registers();

      // The next command takes the new masks
      offer_load(400);
      settle();
      sweep();
      check_status_registers();

      level_at_sweep_end();
    endtask

    task test_isolated();
      logic [25:0] burst;
      cycle_budget = 22000;
      power_up();

      // Every result is left waiting a few cycles, the last of a sweep alone in its queue
      ready_mode[0] = 3;
      ready_mode[1] = 3;
      ticks(20);
      command();
      wait_sweep_done();
      wait_results();
      check_status_registers();
      ticks(400);
      burst = random_burst();
      offer(make_record(2'd2, burst, 3'd3, even_mask(burst)));
      ticks(400);
      check_status_registers();
      sweep();
      ticks(400);
      sweep();
      for (int p = 0; p < PARTS; p++) begin
        ticks(300);
        burst = random_burst();
        offer(make_record(2'(p), burst, 3'(p + 2), even_mask(burst)));
      end
      ticks(400);
      sweep();
      ticks(400);
      offer(make_record(2'd1, random_burst(), 3'd6, 64'h1));
      ticks(1);
      offer(make_record(2'd3, random_burst(), 3'd7, 64'h8000_0000_0000_0000));
      ticks(400);
      sweep();
      check_status_registers();
      ready_mode[0] = 0;
      ready_mode[1] = 0;
      sweep_timing();
    endtask

    // SWEEP TIMING
    // The four partitions and their docks are alike, so a sweep of the same cells takes the same cycles
    // in each. One partition at a time holds a hard cell in the first set of lane 0 and one in the last
    // set of lane 1. The times of the sweep's first and last results and of its end are counted from the
    // fall of in_ready, which follows the command's edge.
    longint timing_fall;
    longint timing_first;
    longint timing_last;
    longint timing_rise;
    bit     timing_watch = 1'b0;
    bit     timing_offered = 1'b0;

    function void watch_timing();
      if (!timing_watch) return;
      if (timing_fall < 0) begin
        if (pins.in_ready === 1'b0) timing_fall = cycle;
        return;
      end
      if (pins.hf_valid === 1'b1 && !timing_offered) begin
        if (timing_first < 0) timing_first = cycle;
        timing_last = cycle;
      end
      timing_offered = pins.hf_valid === 1'b1;
      if (timing_rise < 0 && pins.in_ready === 1'b1) timing_rise = cycle;
    endfunction

    task sweep_timing();
      longint first[PARTS], last[PARTS], span[PARTS];
      int id;
      write_masks(8'h01, 8'h3E, 8'hC0);
      for (int p = 0; p < PARTS; p++) begin
        offer(cell_record(p, set_cell(0, 0), 3'd0));
        offer(cell_record(p, set_cell(SETS - 1, 1), 3'd0));
        settle(200);
        check_status_registers();
        if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
        ticks(20);
        timing_fall = -1;
        timing_first = -1;
        timing_last = -1;
        timing_rise = -1;
        timing_watch = 1;
        id = start_write(ADDR_CMD, 32'h1);
        wait_access(id);
        wait_sweep_done();
        wait_results();
        while (timing_rise < 0) tick();
        timing_watch = 0;
        first[p] = timing_first - timing_fall;
        last[p] = timing_last - timing_fall;
        span[p] = timing_rise - timing_fall;
        $display("sweep of partition %0d: first result %0d, last result %0d, in_ready back %0d cycles after it fell",
                 p, first[p], last[p], span[p]);
        check_status_registers();
      end
      for (int p = 1; p < PARTS; p++) begin
        if (first[p] != first[0] || last[p] != last[0] || span[p] != span[0])
          fail($sformatf("sweep of partition %0d took %0d/%0d/%0d cycles, partition 0 %0d/%0d/%0d", p,
                         first[p], last[p], span[p], first[0], last[0], span[0]));
      end
    endtask

    // Records of tag other whose cells land in the sets of burst's masked cells, in the same lanes.
    function logic [95:0] shadow_record(int part, logic [25:0] burst, logic [63:0] mask, logic [22:0] other,
                                                  logic [2:0] trial);
      logic [8:0] shift;
      logic [63:0] moved;
      shift = tag_fold(burst[25:3]) ^ tag_fold(other);
      moved = '0;
      for (int m = 0; m < 64; m++)
        if (mask[m]) moved[6'(m) ^ shift[5:0]] = 1'b1;
      return make_record(2'(part), {other, burst[2:0] ^ shift[8:6]}, trial, moved);
    endfunction

    function logic [22:0] same_lane_tag(logic [22:0] tag);
      logic [22:0] other;
      do other = random32() & 23'h7FFFFF;
      while (other == tag || tag_lane(other) != tag_lane(tag));
      return other;
    endfunction

    // Fills the sets of a burst's cells, then sends the burst so that every cell overflows.
    function void overflow_burst(int part, int lane0, int lane1);
      logic [25:0] burst;
      logic [63:0] mask;
      logic [22:0] first, second;
      burst = random_burst();
      mask = pick_positions(lane_positions(burst, 0), lane0);
      mask |= pick_positions(lane_positions(burst, 1), lane1);
      first = same_lane_tag(burst[25:3]);
      do second = same_lane_tag(burst[25:3]);
      while (second == first);
      offer(shadow_record(part, burst, mask, first, 3'd0));
      offer(shadow_record(part, burst, mask, second, 3'd1));
      offer(make_record(2'(part), burst, 3'd2, mask));
    endfunction

    task test_status();
      logic [25:0] burst;
      logic [31:0] value;
      cycle_budget = 60000;
      start();
      check_status_registers();

      // Parity drops back to back, then cleared
      for (int i = 0; i < 20; i++) begin
        burst = random_burst();
        offer(make_record(2'(i), burst, 3'(i), random64(), 1));
      end
      settle();
      check_status_registers();
      write_register(ADDR_EVENTS, 32'h4);
      ticks(10);
      check_status_registers();
      for (int i = 0; i < 5; i++) begin
        burst = random_burst();
        offer(make_record(2'(i), burst, 3'd0, even_mask(burst), i % 2));
      end
      settle();
      check_status_registers();

      // Overflow bursts: 32 in one lane, 10 in both lanes at once
      overflow_burst(0, 32, 0);
      settle();
      check_status_registers();
      overflow_burst(2, 10, 10);
      settle();
      check_status_registers();
      write_register(ADDR_EVENTS, 32'h10);
      ticks(10);
      check_status_registers();
      write_register(ADDR_EVENTS, 32'h0);
      ticks(10);
      check_status_registers();

      // Sweeps, one per command, each cleared
      for (int i = 0; i < 3; i++) begin
        burst = random_burst();
        offer(make_record(2'(i), burst, 3'(i), even_mask(burst)));
        settle();
        sweep(i == 0);
        check_status_registers();
      end
      write_register(ADDR_EVENTS, 32'hFF);
      ticks(10);
      check_status_registers();

      // 64 overflows in 32 cycles
      overflow_burst(3, 32, 32);
      settle();
      if (model.overflow_count[3] != 64) fail($sformatf("overflow plan gave %0d drops, not 64", model.overflow_count[3]));
      check_status_registers();
      sweep();
      check_status_registers();
      write_register(ADDR_EVENTS, 32'hF0);
      ticks(10);
      check_status_registers();
      clear_during_drops(2);
      filter_memory();
      idle_overflows();
      level_during_sweep();
    endtask

    // A burst of the given block of 64 sets and lane parity, whose sets two shadow records fill.
    function logic [25:0] full_burst_at(wfl_reference plan, int part, int block, int parity);
      logic [22:0] tag, first, second;
      logic [8:0] fold;
      logic [95:0] record;
      do tag = random32() & 23'h7FFFFF;
      while (tag_lane(tag) != parity[0]);
      fold = tag_fold(tag);
      first = same_lane_tag(tag);
      do second = same_lane_tag(tag);
      while (second == first);
      record = shadow_record(part, {tag, 3'(block) ^ fold[8:6]}, '1, first, 3'd0);
      plan.record(record);
      offer(record);
      record = shadow_record(part, {tag, 3'(block) ^ fold[8:6]}, '1, second, 3'd1);
      plan.record(record);
      offer(record);
      return {tag, 3'(block) ^ fold[8:6]};
    endfunction

    function void offer_planned(wfl_reference plan, logic [95:0] record);
      plan.record(record);
      offer(record);
    endfunction

    function void expect_overflows(wfl_reference plan, int unsigned earlier[PARTS], int count, string step);
      for (int p = 0; p < PARTS; p++)
        if (plan.overflow_count[p] - earlier[p] != count)
          fail($sformatf("filter plan: %s gave %0d overflows in partition %0d, planned %0d", step,
                         plan.overflow_count[p] - earlier[p], p, count));
    endfunction

    // Sixteen bursts whose cells all overflow, one in each filter entry. Every bit of each comes once and then
    // again. The repeats are removed by the filter and never counted, until the oldest entry is replaced.
    task filter_memory();
      wfl_reference plan;
      logic [25:0] target[PARTS][FILTER_ENTRIES];
      int unsigned earlier[PARTS];
      int order[FILTER_ENTRIES];
      plan = new();
      for (int t = 0; t < FILTER_ENTRIES; t++)
        for (int p = 0; p < PARTS; p++) target[p][t] = full_burst_at(plan, p, t / 2, t % 2);
      for (int p = 0; p < PARTS; p++)
        for (int s = 0; s < SETS; s++)
          if (plan.occupancy(p, 0, s) != 2 || plan.occupancy(p, 1, s) != 2)
            fail($sformatf("filter plan: set %0d of partition %0d not full", s, p));

      // Bits in rising order, every target each time
      foreach (earlier[p]) earlier[p] = plan.overflow_count[p];
      for (int m = 0; m < 64; m++)
        for (int t = 0; t < FILTER_ENTRIES; t++)
          for (int p = 0; p < PARTS; p++) offer_planned(plan, make_record(2'(p), target[p][t], 3'd3, 64'h1 << m));
      expect_overflows(plan, earlier, 64 * FILTER_ENTRIES, "the first pass");
      settle();
      check_status_registers();

      // The same bits falling, two at a time, with the targets in a new order each time
      foreach (earlier[p]) earlier[p] = plan.overflow_count[p];
      foreach (order[t]) order[t] = t;
      for (int m = 63; m >= 0; m--) begin
        for (int i = FILTER_ENTRIES - 1; i > 0; i--) begin
          int pick, swap;
          pick = random_below(i + 1);
          swap = order[i];
          order[i] = order[pick];
          order[pick] = swap;
        end
        for (int i = 0; i < FILTER_ENTRIES; i++)
          for (int p = 0; p < PARTS; p++)
            offer_planned(plan, make_record(2'(p), target[p][order[i]], 3'd3,
                                            (64'h1 << m) | (64'h1 << ((m + 7 * order[i]) % 64))));
      end
      expect_overflows(plan, earlier, 0, "the repeats");
      settle();
      check_status_registers();

      // Repeats of one target take no entry from the others
      foreach (earlier[p]) earlier[p] = plan.overflow_count[p];
      for (int i = 0; i < 2 * FILTER_ENTRIES; i++)
        for (int p = 0; p < PARTS; p++) offer_planned(plan, make_record(2'(p), target[p][5], 3'd3, 64'h1 << i));
      for (int t = 0; t < FILTER_ENTRIES; t++)
        for (int p = 0; p < PARTS; p++) offer_planned(plan, make_record(2'(p), target[p][t], 3'd3, 64'h1 << (t + 20)));
      expect_overflows(plan, earlier, 0, "the repeats of one target");
      settle();
      check_status_registers();

      // One new burst replaces the oldest entry alone
      for (int p = 0; p < PARTS; p++) offer_planned(plan, make_record(2'(p), random_burst(), 3'd3, 64'h1 << p));
      foreach (earlier[p]) earlier[p] = plan.overflow_count[p];
      for (int p = 0; p < PARTS; p++) offer_planned(plan, make_record(2'(p), target[p][2], 3'd3, 64'h1 << (p + 9)));
      expect_overflows(plan, earlier, 0, "a repeat of the third entry");
      for (int p = 0; p < PARTS; p++) offer_planned(plan, make_record(2'(p), target[p][0], 3'd3, 64'h1 << (p + 9)));
      expect_overflows(plan, earlier, 1, "a repeat of the replaced entry");
      settle();
      check_status_registers();
      sweep(0);
      check_status_registers();
    endtask

    // A few overflows as the last updates of an idle partition, then a long pause while its clock is gated.
    task idle_overflows();
      wfl_reference plan;
      logic [25:0] target[PARTS];
      logic [63:0] first, second;
      plan = new();
      for (int p = 0; p < PARTS; p++) target[p] = full_burst_at(plan, p, random_below(8), random_below(2));
      settle(100);
      check_status_registers();
      for (int round = 0; round < 4; round++) begin
        for (int p = 0; p < PARTS; p++) begin
          first = pick_positions(lane_positions(target[p], 0), 1 + (round + p) % 2);
          second = pick_positions(lane_positions(target[p], 1), 1 + round % 2);
          offer_planned(plan, make_record(2'(p), target[p], 3'(round), first | second));
          offer_gap(60);
        end
        ticks(1500);
        for (int p = 0; p < PARTS; p++) check_overflow_count(p);
        ticks(500);
        for (int p = 0; p < PARTS; p++) check_overflow_count(p);
      end
      check_status_registers();
      sweep();
      check_status_registers();
    endtask

    // DROP BURSTS
    // Two shadow records fill the sets of a burst, then the burst comes back with every mask bit set, once for
    // each trial. Each of these records drops 32 updates in each lane, one a cycle, so both lanes of the
    // partition drop in every cycle for 32 cycles a record. Needs the burst's sets empty to start.
    function void offer_drop_burst(int part, int records);
      wfl_reference plan;
      logic [25:0] target;
      plan = new();
      target = full_burst_at(plan, part, random_below(8), random_below(2));
      for (int trial = 0; trial < records; trial++) offer(make_record(2'(part), target, 3'(trial), '1));
    endfunction

    // Polls a partition's count until its drops start, and gives the count read.
    task wait_drops(int part, output logic [31:0] value);
      longint begun;
      begun = cycle;
      do begin
        read_register(ADDR_OVERFLOW_COUNT + 12'(4 * part), value);
        if (cycle - begun > 2000) begin
          fail($sformatf("OVERFLOW_COUNT%0d still 0 2,000 cycles into a drop burst", part));
          finish_run();
        end
      end while (value == 0);
    endtask

    // Two reads of a partition's count a read cycle apart, in a burst where both lanes drop in every cycle.
    task expect_drop_rate(int part, string when, output logic [31:0] first, output longint first_at);
      logic [31:0] second;
      while (pins.axi_clk !== 1'b1) tick();
      first_at = cycle + 1 + READ_LATENCY;
      read_at(ADDR_OVERFLOW_COUNT + 12'(4 * part), first_at, first);
      read_at(ADDR_OVERFLOW_COUNT + 12'(4 * part), first_at + READ_SPACING, second);
      if (second - first != 2 * READ_SPACING)
        fail($sformatf("OVERFLOW_COUNT%0d rose from %0d to %0d in %0d cycles %s, not two drops a cycle", part, first,
                       second, READ_SPACING, when));
    endtask

    // A clear of one partition's count in the middle of a burst of 256 cycles of double drops. A read at the
    // clear's own edge gives the count it removed, and every later drop must be counted from zero.
    task clear_during_drops(int part);
      logic [31:0] value, found, after;
      longint first_at, write_at;
      int unsigned total;
      int write_id;
      total = model.overflows;
      offer_drop_burst(part, 8);
      wait_drops(part, value);
      ticks(40);
      expect_drop_rate(part, "before the clear", value, first_at);

      // Clear, with reads at its edge and one read cycle later
      while (pins.axi_clk !== 1'b1) tick();
      write_id = start_write(ADDR_EVENTS, 32'h10 << part);
      write_at = cycle + 1 + READ_LATENCY;
      read_at(ADDR_OVERFLOW_COUNT + 12'(4 * part), write_at + CLEAR_DELAY, found);
      read_at(ADDR_OVERFLOW_COUNT + 12'(4 * part), write_at + CLEAR_DELAY + READ_SPACING, after);
      wait_access(write_id);
      if (access_cycle[write_id] != write_at)
        fail($sformatf("EVENTS write transferred at cycle %0d, planned for %0d", access_cycle[write_id], write_at));
      if (found - value != 2 * (write_at + CLEAR_DELAY - first_at))
        fail($sformatf("OVERFLOW_COUNT%0d is %0d at the clear's edge, %0d drops after %0d", part, found,
                       found - value, value));
      if (after != 2 * READ_SPACING)
        fail($sformatf("OVERFLOW_COUNT%0d is %0d %0d cycles after a clear during double drops, expected %0d", part,
                       after, READ_SPACING, 2 * READ_SPACING));
      model.clear_during_drops(part, found);

      settle();
      total = model.overflows - total;
      if (total != 8 * 64) fail($sformatf("drop burst gave %0d drops, planned 512", total));
      $display("clear during drops: %0d of %0d drops counted before the clear, %0d after", found, total,
               model.overflow_count[part]);
      check_overflow_count(part);
      check_status_registers();
      clear_at_drop(part);
      sweep();
      check_status_registers();
    endtask

    // A lone double drop in an idle partition, with a clear written at each AXI edge from well before to well
    // after it, in both phases of the record against axi_clk. One of these clears acts in the drop's own cycle,
    // and there the count must read 2 with the sticky bit set. Every other clear leaves 2 and the bit set, or 0
    // and the bit clear.
    task clear_at_drop(int part);
      wfl_reference plan;
      logic [25:0] target;
      logic [63:0] left[2], mask;
      logic [31:0] value;
      int write_id, kept[2][$];
      plan = new();
      target = full_burst_at(plan, part, random_below(8), random_below(2));
      settle(100);
      write_register(ADDR_EVENTS, 32'h10 << part);
      ticks(10);
      for (int l = 0; l < 2; l++) left[l] = lane_positions(target, l);
      for (int phase = 0; phase < 2; phase++)
        for (int lead = 0; lead <= 2 * CLEAR_SCAN; lead += 2) begin
          mask = '0;
          for (int l = 0; l < 2; l++) begin
            mask |= pick_positions(left[l], 1);
            left[l] &= ~mask;
          end
          while (pins.axi_clk !== 1'b1) tick();
          offer_gap(phase);
          offer(make_record(2'(part), target, 3'd4, mask));
          ticks(lead);
          write_id = start_write(ADDR_EVENTS, 32'h10 << part);
          wait_access(write_id);
          ticks(30);
          read_register(ADDR_OVERFLOW_COUNT + 12'(4 * part), value);
          if (value == 2) model.clear_during_drops(part, 0);
          else if (value != 0) fail($sformatf("OVERFLOW_COUNT%0d is %0d after a clear near a double drop", part, value));
          check_register(ADDR_EVENTS, $sformatf("EVENTS after a clear %0d cycles after a double drop's record", lead));
          kept[phase].push_back(value);
          write_register(ADDR_EVENTS, 32'h10 << part);
          ticks(10);
        end
      for (int phase = 0; phase < 2; phase++) begin
        $display("clears after a double drop's record, phase %0d: %p", phase, kept[phase]);
        if (kept[phase][0] != 2 || kept[phase][CLEAR_SCAN] != 0)
          fail($sformatf("clear scan in phase %0d does not run from before the drop to after it", phase));
        for (int k = 1; k <= CLEAR_SCAN; k++)
          if (kept[phase][k] > kept[phase][k - 1]) fail($sformatf("a later clear kept the drops in phase %0d", phase));
      end
    endtask

    task test_queues();
      wfl_reference plan;
      logic [25:0] burst;
      logic [63:0] mask;
      logic [31:0] value;
      cycle_budget = 50000;
      start();
      expect_level("after reset", 0, 0, value);
      write_masks(8'h01, 8'h3E, 8'hC0);
      plan = new();
      // About 700 cells per partition, half of them hard
      for (int round = 0; round < 12; round++)
        for (int p = 0; p < PARTS; p++) begin
          burst = random_burst();
          mask = pick_positions(fitting_positions(plan, p, burst), 56 + random_below(9));
          plan.record(make_record(2'(p), burst, 3'(round % 2), mask));
          offer(make_record(2'(p), burst, 3'(round % 2), mask));
          if (round % 3 == 0) offer(make_record(2'(p), burst, 3'd5, mask));
        end
      settle(200);
      check_status_registers();

      // Both queues full, every partition stalled
      ready_mode[0] = 1;
      ready_mode[1] = 1;
      command();
      for (int i = 0; i < 12; i++) begin
        ticks(200);
        read_register(ADDR_EVENTS, value);
        if (value[0] !== 1'b0) fail("SWEEP_DONE set while results wait outside the full queues");
        read_register(ADDR_STATUS, value);
        if (value[1] !== 1'b1) fail($sformatf("STATUS 0x%08h not running while the queues are full", value));
      end
      if (pins.hf_valid !== 1'b1 || pins.hl_valid !== 1'b1) fail("full queues offer no result");

      // Long random stalls on both ports
      for (int q = 0; q < 2; q++) begin
        ready_mode[q] = 2;
        ready_percent[q] = 40;
        ready_longest[q] = 150;
      end
      wait_sweep_done();
      ready_mode[0] = 1;
      ready_mode[1] = 1;
      check_class_counts();
      for (int q = 0; q < 2; q++) begin
        ready_mode[q] = 2;
        ready_percent[q] = 60;
        ready_longest[q] = 40;
      end
      wait_results();
      ready_mode[0] = 0;
      ready_mode[1] = 0;
      check_status_registers();

      // One result more per queue than a stalled queue holds, so the last waits upstream
      plan = new();
      offer_exact(plan, 0, QUEUE_HOLD + 1);
      offer_exact(plan, 1, QUEUE_HOLD + 1);
      settle();
      check_status_registers();
      ready_mode[0] = 1;
      ready_mode[1] = 1;
      if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
      command();
      for (int i = 0; i < 8; i++) begin
        ticks(200);
        read_register(ADDR_EVENTS, value);
        if (value[0] !== 1'b0) fail("SWEEP_DONE set while one result per queue waits outside the full queue");
      end
      ready_mode[0] = 0;
      ready_mode[1] = 0;
      wait_sweep_done();
      check_class_counts();
      wait_results();
      check_status_registers();

      // A hard cell in every set of lane 0 in all partitions, swept behind a long stall of the hard port
      for (int p = 0; p < PARTS; p++) offer_lane_cover(p);
      settle();
      check_status_registers();
      ready_mode[0] = 1;
      if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
      hard_order.delete();
      watch_order = 1;
      command();
      for (int i = 0; i < 6; i++) begin
        ticks(500);
        read_register(ADDR_EVENTS, value);
        if (value[0] !== 1'b0) fail("SWEEP_DONE set while the hard port is stalled");
      end
      if (pins.hf_valid !== 1'b1) fail("stalled hard queue offers no result");
      ready_mode[0] = 2;
      ready_percent[0] = 60;
      ready_longest[0] = 30;
      wait_sweep_done();
      check_class_counts();
      wait_results();
      ready_mode[0] = 0;
      watch_order = 0;
      check_round_robin();
      check_status_registers();

      level_fill_drain();
      level_at_edge();
    endtask

    // Two tags of opposite lane parity, eight columns each, give one cell in each of the 512 sets of lane 0.
    function void offer_lane_cover(int part);
      logic [22:0] tags[2];
      logic [25:0] burst;
      for (int i = 0; i < 2; i++)
        do tags[i] = random32() & 23'h7FFFFF;
        while (tag_lane(tags[i]) != i[0]);
      for (int column = 0; column < 8; column++)
        for (int i = 0; i < 2; i++) begin
          burst = {tags[i], 3'(column)};
          offer(make_record(2'(part), burst, 3'd0, lane_positions(burst, 0)));
        end
    endfunction

    // Round robin over the docks: while every partition still has hard results to come, no partition is served
    // twice before each of the others has been served once.
    function void check_round_robin();
      int first[PARTS], last[PARTS], seen[PARTS];
      int begin_at, end_at, next, faults;
      foreach (first[p]) begin
        first[p] = -1;
        last[p] = -1;
      end
      foreach (hard_order[i]) begin
        if (first[hard_order[i]] < 0) first[hard_order[i]] = i;
        last[hard_order[i]] = i;
      end
      begin_at = 0;
      end_at = hard_order.size();
      foreach (first[p]) begin
        if (first[p] < 0) begin
          fail($sformatf("round robin: no hard result of partition %0d", p));
          return;
        end
        if (first[p] > begin_at) begin_at = first[p];
        if (last[p] < end_at) end_at = last[p];
      end
      if (end_at - begin_at < 1000) begin
        fail($sformatf("round robin: every partition had results due at only %0d of %0d hard results (from %0d to %0d)",
                       end_at > begin_at ? end_at - begin_at : 0, hard_order.size(), begin_at, end_at));
        return;
      end
      $display("round robin checked over hard results %0d to %0d of %0d", begin_at, end_at, hard_order.size());
      faults = 0;
      for (int i = begin_at; i < end_at && faults < 5; i++) begin
        foreach (seen[q]) seen[q] = 0;
        next = i + 1;
        while (next < end_at && hard_order[next] != hard_order[i]) begin
          seen[hard_order[next]] = 1;
          next++;
        end
        if (next >= end_at) continue;
        foreach (seen[q])
          if (q != hard_order[i] && !seen[q]) begin
            fail($sformatf("round robin: partition %0d served at results %0d and %0d while partition %0d waited",
                           hard_order[i], i, next, q));
            faults++;
          end
      end
    endfunction

    // Records that give exactly count cells of one class under HARD_MASK 0x01: trial 0 is hard, trial 1 is not.
    function void offer_exact(wfl_reference plan, int queue, int count);
      logic [25:0] burst;
      logic [63:0] mask;
      int part, left;
      left = count;
      while (left > 0) begin
        part = random_below(4);
        burst = random_burst();
        mask = pick_positions(fitting_positions(plan, part, burst), left < 40 ? left : 40);
        left -= count_ones(mask);
        plan.record(make_record(2'(part), burst, 3'(queue), mask));
        offer(make_record(2'(part), burst, 3'(queue), mask));
      end
    endfunction

    task test_regs();
      logic [31:0] value;
      int read_id, write_id;
      logic [11:0] unmapped[8] = '{12'h028, 12'h02C, 12'h040, 12'h0A0, 12'h0FC, 12'h200, 12'h804, 12'hFFC};
      logic [11:0] writable[5] = '{ADDR_CMD, ADDR_EVENTS, ADDR_HARD_MASK, ADDR_RET_MASK, ADDR_DIST_MASK};
      logic [11:0] readable[16] = '{ADDR_ID, ADDR_CMD, ADDR_STATUS, ADDR_EVENTS, ADDR_HARD_MASK, ADDR_RET_MASK,
                                    ADDR_DIST_MASK, ADDR_SET_ID, ADDR_PARITY_COUNT, ADDR_QUEUE_LEVEL,
                                    ADDR_OVERFLOW_COUNT, 12'h034, 12'h038, 12'h03C, ADDR_CLASS_COUNT, 12'h1FC};
      logic [11:0] near;
      cycle_budget = 28000;
      slow_responses = 1;
      power_up();

      // INIT_BUSY during the clear, and a command taken there
      read_register(ADDR_STATUS, value);
      expect_equal("STATUS during the clear", value, 32'h4);
      read_register(ADDR_ID, value);
      expect_equal("ID", value, ID_VALUE);
      wait_clear();

      // Reset values
      check_register(ADDR_ID, "ID");
      check_register(ADDR_CMD, "CMD");
      check_status_registers();
      check_class_counts();

      // Masks, byte strobes and the ignored address bits
      write_register(ADDR_HARD_MASK, 32'hFFFF_FF5A, 4'b0001);
      check_register(ADDR_HARD_MASK, "HARD_MASK");
      write_register(ADDR_HARD_MASK, 32'h0000_00A5, 4'b1110);
      check_register(ADDR_HARD_MASK, "HARD_MASK with byte 0 off");
      write_register(ADDR_RET_MASK | 12'h3, 32'h1C);
      check_register(ADDR_RET_MASK | 12'h2, "RET_MASK by its high byte address");
      write_register(ADDR_DIST_MASK, 32'h0000_1180, 4'b0011);
      check_register(ADDR_DIST_MASK, "DIST_MASK");
      check_register(ADDR_ID | 12'h1, "ID by an odd address");

      // Read-only registers answer writes with SLVERR and keep their values
      write_register(ADDR_ID, 32'h0);
      write_register(ADDR_STATUS, 32'hFFFF_FFFF);
      write_register(ADDR_SET_ID, 32'h0001_2345);
      write_register(ADDR_PARITY_COUNT, 32'h0000_FFFF);
      write_register(ADDR_QUEUE_LEVEL, 32'h0201_0202);
      write_register(ADDR_OVERFLOW_COUNT + 12'h4, 32'h0000_0077);
      write_register(ADDR_CLASS_COUNT + 12'h20, 32'h0000_0011);
      check_status_registers();
      check_register(ADDR_ID, "ID after a write");
      check_register(ADDR_CLASS_COUNT + 12'h20, "CLASS_COUNT after a write");

      // Unmapped addresses
      foreach (unmapped[i]) begin
        write_register(unmapped[i], 32'hFFFF_FFFF);
        check_register(unmapped[i], $sformatf("unmapped 0x%03h", unmapped[i]));
      end

      // CMD reads 0 and needs bit 0 on an enabled byte
      write_register(ADDR_CMD, 32'hFFFF_FFFE);
      write_register(ADDR_CMD, 32'h1, 4'b1110);
      ticks(20);
      check_register(ADDR_CMD, "CMD");
      check_status_registers();

      // Address before data
      write_id = start_write(ADDR_HARD_MASK, 32'h33, 4'hF, 3);
      wait_access(write_id);
      check_register(ADDR_HARD_MASK, "HARD_MASK after a late data beat");

      // A read and a write of one register at the same edge
      for (int i = 0; i < 3; i++) begin
        read_id = start_read(ADDR_RET_MASK);
        write_id = start_write(ADDR_RET_MASK, 32'(8'h40 + i));
        wait_access(read_id);
        wait_access(write_id);
        if (access_cycle[read_id] != access_cycle[write_id])
          $display("note: read and write of one register transferred %0d cycles apart", access_cycle[read_id] - access_cycle[write_id]);
        expect_equal("RET_MASK read at the edge of its write", access_data[read_id], access_expect[read_id]);
        check_register(ADDR_RET_MASK, "RET_MASK");
      end

      // Odd parity records dropped and counted, good ones kept
      for (int i = 0; i < 12; i++) begin
        logic [25:0] burst;
        burst = random_burst();
        offer(make_record(2'(i), burst, 3'(i), even_mask(burst), (i % 3) != 0));
      end
      offer(make_record(2'd0, random_burst(), 3'd0, 64'h0));
      offer(make_record(2'd1, random_burst(), 3'd0, 64'h0, 1));
      settle();
      check_status_registers();
      write_masks(8'h3F, 8'h3E, 8'hC0);
      sweep();
      check_status_registers();
      write_register(ADDR_EVENTS, 32'h0000_0004, 4'b1110);
      ticks(10);
      check_status_registers();
      write_register(ADDR_EVENTS, 32'hFFFF_FFFF);
      ticks(10);
      check_status_registers();

      // Writes one address bit away from a register change nothing, and reads there answer for their own address
      for (int i = 0; i < 2; i++) offer(make_record(2'(i), random_burst(), 3'd0, 64'h1, 1));
      settle();
      write_masks(8'h11, 8'h22, 8'h44);
      foreach (writable[w])
        for (int k = 2; k < 12; k++) begin
          near = writable[w] ^ (12'h1 << k);
          if (near inside {writable}) continue;
          write_register(near, (writable[w] == ADDR_CMD) ? 32'h1 : 32'hFF);
        end
      ticks(20);
      check_status_registers();
      foreach (readable[r])
        for (int k = 2; k < 12; k++) check_register(readable[r] ^ (12'h1 << k), $sformatf("register at 0x%03h", readable[r] ^ (12'h1 << k)));

      readonly_writes();
    endtask

    task random_phase(int count, int density);
      logic [25:0] pool[96];
      logic [25:0] burst;
      logic [63:0] mask;
      logic [2:0] trial;
      int part, lane;
      for (int i = 0; i < 96; i++) pool[i] = random_burst();
      for (int i = 0; i < count; i++) begin
        part = random_below(4);
        burst = pool[random_below(96)];
        case (random_below(4))
          0: mask = pick_positions(64'hFFFF_FFFF_FFFF_FFFF, 1 + random_below(density));
          1: mask = even_mask(burst);
          2: begin
            mask = random64();
            mask &= random64();
            mask &= random64();
          end
          default: begin
            lane = random_below(2);
            mask = pick_positions(lane_positions(burst, lane), 1 + random_below(6));
          end
        endcase
        if (random_below(40) == 0) mask = '0;
        trial = random_below(8);
        offer(make_record(2'(part), burst, trial, mask, random_below(50) == 0));
        if (random_below(6) == 0) begin
          trial = random_below(8);
          offer(make_record(2'(part), burst, trial, mask));
        end
        if (random_below(10) == 0) offer_gap(1 + random_below(8));
      end
    endtask

    task test_random();
      logic [7:0] hard, retention, disturb;
      cycle_budget = 40000;
      start();
      for (int round = 0; round < 2; round++) begin
        hard = random_below(3) ? 8'(pick_positions(64'hFF, 1 + random_below(2))) : 8'h3F;
        retention = random32();
        disturb = random32();
        write_masks(hard, retention, disturb);
        slow_responses = (round == 1);
        for (int q = 0; q < 2; q++) begin
          ready_mode[q] = 2;
          ready_percent[q] = 30 + random_below(60);
          ready_longest[q] = 1 + random_below(60);
        end
        random_phase(500, 24);
        settle();
        check_status_registers();
        if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
        command();
        hard = random32();
        retention = random32();
        disturb = random32();
        write_masks(hard, retention, disturb);
        wait_sweep_done();
        check_class_counts();
        wait_results();
        check_status_registers();
      end
    endtask

    // QUEUE LEVEL AND READ-ONLY WRITES
    function logic [11:0] bin_address(int part, int bank, int class_code);
      return ADDR_CLASS_COUNT + 12'(4 * (4 * (4 * part + bank) + class_code));
    endfunction

    // Records that give exactly count cells of one partition and bank, in the queue that trial 0 or 1 selects
    // under HARD_MASK 0x01.
    function void offer_bank_cells(wfl_reference plan, int part, int bank, int queue, int count);
      logic [25:0] burst;
      logic [63:0] mask;
      int left;
      left = count;
      while (left > 0) begin
        burst = {2'(bank), random_burst() & 26'h0FF_FFFF};
        mask = pick_positions(fitting_positions(plan, part, burst), left < 40 ? left : 40);
        left -= count_ones(mask);
        offer_planned(plan, make_record(2'(part), burst, 3'(queue), mask));
      end
    endfunction

    // Takes count results from one port, one a cycle as they are offered, and leaves its ready low.
    task take_results(int queue, int count);
      int waited;
      ready_mode[queue] = 4;
      take_credit[queue] = count;
      waited = 0;
      while (take_credit[queue] > 0) begin
        tick();
        if (++waited > 4000) begin
          fail($sformatf("%0d %s results not offered in 4,000 cycles", take_credit[queue], queue ? "hl" : "hf"));
          finish_run();
        end
      end
    endtask

    task expect_level(string what, int unsigned hard, int unsigned log, output logic [31:0] value);
      read_register(ADDR_QUEUE_LEVEL, value);
      if (value !== level_word(hard, log))
        fail($sformatf("QUEUE_LEVEL %s is 0x%08h, expected %0d hard and %0d log", what, value, hard, log));
    endtask

    // A read whose address transfers at the given cycle, which must be an AXI edge, on an idle read channel.
    task read_at(logic [11:0] address, longint transfer, output logic [31:0] value);
      int id;
      if (transfer - READ_LATENCY <= cycle) fail($sformatf("read of 0x%03h planned for cycle %0d, too late", address, transfer));
      while (cycle < transfer - READ_LATENCY - 1) tick();
      id = start_read(address);
      wait_access(id);
      if (access_cycle[id] != transfer)
        fail($sformatf("read of 0x%03h transferred at cycle %0d, planned for %0d", address, access_cycle[id], transfer));
      value = access_data[id];
    endtask

    // A read at the next free AXI edge, with results taken at the given numbers of cycles before that edge (0 is
    // the edge itself). Both ports stay in mode 4.
    task planned_read(logic [11:0] address, int hard_before[$], int log_before[$], output logic [31:0] value);
      longint offer_at, transfer;
      int earliest;
      earliest = 0;
      foreach (hard_before[i]) if (hard_before[i] > earliest) earliest = hard_before[i];
      foreach (log_before[i]) if (log_before[i] > earliest) earliest = log_before[i];
      ready_mode[0] = 4;
      ready_mode[1] = 4;
      while (pins.axi_clk !== 1'b1) tick();
      offer_at = cycle + 1;
      while (offer_at + READ_LATENCY - earliest <= cycle) offer_at += 2;
      transfer = offer_at + READ_LATENCY;
      hard_before.rsort();
      log_before.rsort();
      foreach (hard_before[i]) take_at[0].push_back(transfer - hard_before[i]);
      foreach (log_before[i]) take_at[1].push_back(transfer - log_before[i]);
      read_at(address, transfer, value);
      if (take_at[0].size() + take_at[1].size() != 0) fail("planned takes left after the read");
    endtask

    // Polls QUEUE_LEVEL until both queues read full, then waits until the sweeps have refilled the registers
    // between them and the queues. A take is refilled after a fixed delay only while those registers are full, and a
    // sweep that has to pass a run of empty sets first leaves them short for as many cycles.
    task wait_levels_full(int limit = 6000);
      logic [31:0] value;
      longint begun;
      begun = cycle;
      do begin
        read_register(ADDR_QUEUE_LEVEL, value);
        if (cycle - begun > limit) begin
          fail($sformatf("QUEUE_LEVEL 0x%08h, not both full, %0d cycles on", value, limit));
          finish_run();
        end
      end while (value !== level_word(QUEUE_HOLD, QUEUE_HOLD));
      ticks(cut_pending ? LANES * SETS : longest_gap() + 40);
    endtask

    // The most sweep positions ({lane, set}) from one result still due to the next of the same partition and queue.
    function int longest_gap();
      logic [31:0] key;
      int last, position, gap;
      gap = 0;
      for (int q = 0; q < 2; q++)
        for (int p = 0; p < PARTS; p++) begin
          last = 0;
          foreach (model.expected[q][p][i]) begin
            key = model.expected[q][p][i][39:8];
            position = SETS * int'(key_lane(key)) + int'(key_index(key));
            if (position - last > gap) gap = position - last;
            last = position;
          end
        end
      return gap;
    endfunction

    // Empty, then both queues full with 514 results each and the sweep over, then one result at a time from each
    // port, so that every bit of both fields is read at 0 and at 1. Starts with the tables and queues empty.
    task level_fill_drain();
      wfl_reference plan;
      logic [31:0] value, ones, zeros;
      expect_level("with both queues drained", 0, 0, value);
      write_masks(8'h01, 8'h3E, 8'hC0);
      plan = new();
      offer_exact(plan, 0, QUEUE_HOLD);
      offer_exact(plan, 1, QUEUE_HOLD);
      settle();
      expect_level("with records in the tables", 0, 0, value);
      check_status_registers();

      // Full
      ready_mode[0] = 1;
      ready_mode[1] = 1;
      if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
      command();
      wait_sweep_done();
      check_class_counts();
      expect_level("full", QUEUE_HOLD, QUEUE_HOLD, value);
      if (pins.hf_valid !== 1'b1 || pins.hl_valid !== 1'b1) fail("full queues offer no result");

      // One at a time
      ones = value;
      zeros = ~value;
      for (int q = 0; q < 2; q++)
        for (int left = QUEUE_HOLD - 1; left >= 0; left--) begin
          take_results(q, 1);
          expect_level($sformatf("after a single take from %s", q ? "hl" : "hf"), q ? 0 : left, q ? left : QUEUE_HOLD, value);
          ones |= value;
          zeros |= ~value;
        end
      if ((ones & 32'h03FF_03FF) != 32'h03FF_03FF || (zeros & 32'h03FF_03FF) != 32'h03FF_03FF)
        fail($sformatf("QUEUE_LEVEL bits seen at 1 0x%08h and at 0 0x%08h, not every bit of both fields", ones, ~zeros));
      if (pins.hf_valid !== 1'b0 || pins.hl_valid !== 1'b0) fail("empty queues offer a result");
      ready_mode[0] = 0;
      ready_mode[1] = 0;
      check_status_registers();
    endtask

    // Both ports stalled through a sweep that fits the queues, so the level may only rise, and never past the
    // outstanding count. Once STATUS shows the sweep over, the next read must give every result. Starts with the
    // tables and queues empty.
    task level_during_sweep();
      wfl_reference plan;
      logic [31:0] value, status;
      longint command_at, running_seen, over_seen;
      int partial, hard, log;
      hard = 400;
      log = 450;
      write_masks(8'h01, 8'h3E, 8'hC0);
      plan = new();
      offer_exact(plan, 0, hard);
      offer_exact(plan, 1, log);
      settle();
      check_status_registers();
      ready_mode[0] = 1;
      ready_mode[1] = 1;
      if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
      command();
      command_at = cycle;

      // During the sweep
      partial = 0;
      running_seen = -1;
      forever begin
        read_register(ADDR_QUEUE_LEVEL, value);
        if ((value[9:0] > 0 && value[9:0] < hard) || (value[25:16] > 0 && value[25:16] < log)) partial++;
        read_register(ADDR_STATUS, status);
        if (status[1]) running_seen = cycle;
        else if (running_seen >= 0 && status[0] == 1'b0) break;
        if (cycle - command_at > 10000) begin
          fail("sweep still running 10,000 cycles after its command with both queues stalled");
          finish_run();
        end
      end
      over_seen = cycle;
      expect_level("right after STATUS shows the sweep over", hard, log, value);
      $display("STATUS read the sweep running at cycle %0d and over at %0d; QUEUE_LEVEL %0d hard and %0d log at %0d",
               running_seen, over_seen, value[9:0], value[25:16], cycle);
      if (partial < 5) fail($sformatf("only %0d reads during the sweep saw a partial level", partial));
      else $display("%0d reads during the sweep saw a partial level", partial);
      wait_sweep_done();
      check_class_counts();

      // One result at a time, then a few at once
      for (int i = 0; i < 40; i++) begin
        take_results(i % 2, 1);
        if (i % 2) log--;
        else hard--;
        expect_level("after a single take", hard, log, value);
      end
      take_results(0, 17);
      take_results(1, 33);
      expect_level("after a run of takes", hard - 17, log - 33, value);
      ready_mode[0] = 0;
      ready_mode[1] = 0;
      wait_results();
      check_status_registers();
    endtask

    // A push, a pop and a read at one edge. Hard results come from partitions 0 and 1 alone and log results from
    // partition 2 bank 0 alone, so each stalled queue refills only from its own results. A log take frees a slot,
    // and the refill is pushed a fixed number of cycles later. That delay is found from CLASS_COUNT, which counts
    // the push from the same edge as the level, and then used to line a push up with the read. Starts with the
    // tables and queues empty.
    task level_at_edge();
      wfl_reference plan;
      logic [31:0] value, count;
      logic [11:0] bin;
      int level_delay, count_delay, push_after;
      int none[$];
      write_masks(8'h01, 8'h3E, 8'hC0);
      plan = new();
      offer_bank_cells(plan, 0, 1, 0, 300);
      offer_bank_cells(plan, 1, 2, 0, 300);
      offer_bank_cells(plan, 2, 0, 1, 600);
      settle();
      check_status_registers();
      ready_mode[0] = 1;
      ready_mode[1] = 1;
      if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
      command();
      wait_levels_full();
      bin = bin_address(2, 0, 3);
      read_register(bin, count);

      // Refill delay, from the level and from the class count
      level_delay = -1;
      count_delay = -1;
      for (int k = 1; k <= 8; k++) begin
        planned_read(ADDR_QUEUE_LEVEL, none, '{k}, value);
        if (value[9:0] != QUEUE_HOLD) fail($sformatf("hard level %0d with no hard take", value[9:0]));
        if (value[25:16] == QUEUE_HOLD && level_delay < 0) level_delay = k;
        else if (value[25:16] != (level_delay < 0 ? QUEUE_HOLD - 1 : QUEUE_HOLD))
          fail($sformatf("log level %0d with a log take %0d cycles before the read", value[25:16], k));
        $display("log take %0d cycles before the read: level %0d", k, value[25:16]);
        wait_levels_full();
        read_register(bin, count);
        planned_read(bin, none, '{k}, value);
        if (value == count + 1 && count_delay < 0) count_delay = k;
        else if (value != (count_delay < 0 ? count : count + 1))
          fail($sformatf("CLASS_COUNT 0x%03h %0d with a log take %0d cycles before the read, %0d before it", bin, value, k, count));
        wait_levels_full();
      end
      $display("refill seen %0d cycles after the take in QUEUE_LEVEL and %0d in CLASS_COUNT", level_delay, count_delay);
      if (level_delay < 2 || level_delay != count_delay)
        fail($sformatf("refill seen %0d cycles after the take in QUEUE_LEVEL, %0d in CLASS_COUNT", level_delay, count_delay));
      push_after = count_delay - 1;

      // A log push and a hard pop at the read's edge
      planned_read(ADDR_QUEUE_LEVEL, '{0}, '{push_after}, value);
      if (value !== level_word(QUEUE_HOLD, QUEUE_HOLD - 1))
        fail($sformatf("QUEUE_LEVEL 0x%08h with a log push and a hard pop at the read's edge, expected %0d hard and %0d log",
                       value, QUEUE_HOLD, QUEUE_HOLD - 1));
      wait_levels_full();

      // A push and a pop in the log queue and a hard push at the read's edge
      planned_read(ADDR_QUEUE_LEVEL, '{push_after}, '{push_after, 0}, value);
      if (value !== level_word(QUEUE_HOLD - 1, QUEUE_HOLD - 1))
        fail($sformatf("QUEUE_LEVEL 0x%08h with pushes to both queues and a log pop at the read's edge, expected %0d and %0d",
                       value, QUEUE_HOLD - 1, QUEUE_HOLD - 1));
      wait_levels_full();

      ready_mode[0] = 0;
      ready_mode[1] = 0;
      wait_sweep_done();
      check_class_counts();
      wait_results();
      check_status_registers();
    endtask

    // The level in the first cycles after SWEEP_RUNNING falls. One read a register every eight cycles is as close
    // as the read channel allows, so identical sweeps are repeated with both ports stalled. Reads transfer at
    // fixed cycles after the command, of STATUS in some repeats and of QUEUE_LEVEL in the others, and together
    // they sample both registers at every AXI edge around the end of the sweep. The last results come from the
    // last set of lane 1, so they are pushed just before the sweep ends. Starts with the tables and queues empty.
    task level_at_sweep_end();
      logic [95:0] records[$];
      logic [31:0] key, value;
      logic [31:0] status_at[longint], level_at[longint];
      longint command_at, span, first_span, last_running, first_over, window_start, window_end, full_from;
      int id, hard, log;
      logic [11:0] address;
      write_masks(8'h01, 8'h3E, 8'hC0);
      for (int p = 0; p < PARTS; p++) begin
        records.push_back(cell_record(p, set_cell(0, 0), 3'd0));
        key = set_cell(SETS - 1, 1);
        records.push_back(cell_record(p, key, 3'd0));
        do value = set_cell(SETS - 1, 1);
        while (value == key);
        records.push_back(cell_record(p, value, 3'd1));
      end
      hard = 2 * PARTS;
      log = PARTS;
      first_span = -1;
      last_running = -1;
      first_over = -1;
      window_start = 0;
      window_end = 0;

      for (int r = 0; r <= 8; r++) begin
        foreach (records[i]) offer(records[i]);
        settle(200);
        if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
        ticks(40);
        ready_mode[0] = 1;
        ready_mode[1] = 1;
        while (pins.axi_clk !== 1'b1) tick();
        timing_fall = -1;
        timing_first = -1;
        timing_last = -1;
        timing_rise = -1;
        timing_watch = 1;
        id = start_write(ADDR_CMD, 32'h1);
        wait_access(id);
        command_at = access_cycle[id];

        // Samples
        if (r == 0) begin
          forever begin
            id = start_read(ADDR_STATUS);
            wait_access(id);
            status_at[access_cycle[id] - command_at] = access_data[id];
            if (access_data[id][1]) last_running = access_cycle[id] - command_at;
            else if (last_running >= 0) break;
            if (cycle - command_at > 20000) begin
              fail("sweep of a few cells still running 20,000 cycles after its command");
              finish_run();
            end
          end
          first_over = access_cycle[id] - command_at;
          window_start = last_running - 24;
          window_end = first_over + 24;
        end else begin
          address = (r % 2) ? ADDR_STATUS : ADDR_QUEUE_LEVEL;
          for (longint t = window_start + 2 * ((r - 1) / 2); t <= window_end; t += 8) begin
            read_at(address, command_at + t, value);
            if (address == ADDR_STATUS) status_at[t] = value;
            else level_at[t] = value;
          end
        end

        wait_sweep_done();
        while (timing_rise < 0) tick();
        timing_watch = 0;
        span = timing_rise - command_at;
        if (first_span < 0) first_span = span;
        else if (span != first_span) fail($sformatf("repeat %0d of the sweep took %0d cycles to in_ready, the first %0d", r, span, first_span));
        expect_level("after the sweep", hard, log, value);
        ready_mode[0] = 0;
        ready_mode[1] = 0;
        wait_results();
      end

      // Every level sampled from the first cycle with SWEEP_RUNNING at 0 holds every result
      last_running = -1;
      first_over = -1;
      foreach (status_at[t]) if (status_at[t][1] && t > last_running) last_running = t;
      foreach (status_at[t]) if (!status_at[t][1] && t > last_running && (first_over < 0 || t < first_over)) first_over = t;
      if (first_over - last_running != 2)
        fail($sformatf("STATUS sampled at cycles %0d and %0d around the end of the sweep, not at adjacent AXI edges",
                       last_running, first_over));
      if (!level_at.exists(first_over)) fail($sformatf("no QUEUE_LEVEL sample at cycle %0d", first_over));
      full_from = window_end + 1;
      foreach (level_at[t]) begin
        if (t >= first_over && level_at[t] !== level_word(hard, log))
          fail($sformatf("QUEUE_LEVEL 0x%08h at cycle %0d after the command, where SWEEP_RUNNING is 0", level_at[t], t));
        if (level_at[t] === level_word(hard, log) && t < full_from) full_from = t;
      end
      $display("SWEEP_RUNNING last 1 at cycle %0d and first 0 at %0d after the command; every result counted from %0d",
               last_running, first_over, full_from);
      check_status_registers();
    endtask

    // Core reset alone, then AXI reset alone, each while results drain and records flow. From the first cycle after
    // each release the bench offers a read of QUEUE_LEVEL and a write to a read-only register. Starts with the
    // tables and queues empty.
    task level_across_resets();
      wfl_reference plan;
      logic [31:0] value;
      int read_id, write_id;
      string which;
      plan_load();
      for (int round = 0; round < 2; round++) begin
        if (round == 0) which = "core";
        else which = "AXI";
        write_masks(8'h01, 8'h3E, 8'hC0);
        plan = new();
        offer_exact(plan, 0, 300);
        offer_exact(plan, 1, 300);
        settle();
        ready_mode[0] = 1;
        ready_mode[1] = 1;
        if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
        command();
        wait_sweep_done();
        expect_level("before the traffic", 300, 300, value);
        for (int q = 0; q < 2; q++) begin
          ready_mode[q] = 2;
          ready_percent[q] = 30;
          ready_longest[q] = 12;
        end
        offer_load(600);
        ticks(150);
        if (model.outstanding(0) == 0 || model.outstanding(1) == 0) fail("a queue ran empty before the reset");
        if (offers.size() == 0) fail("records ran out before the reset");
        if (round == 0) begin
          want_rst_n = 0;
          ticks(6);
          want_rst_n = 1;
        end else begin
          want_axi_rst_n = 0;
          ticks(40);
          want_axi_rst_n = 1;
        end

        // First cycle after release
        read_id = start_read(ADDR_QUEUE_LEVEL);
        write_id = start_write(round ? ADDR_SET_ID : ADDR_QUEUE_LEVEL, 32'hFFFF_FFFF);
        wait_access(read_id);
        wait_access(write_id);
        check_first_transfer(read_id, round ? axi_release_edge : core_release_edge,
                             round ? AXI_FIRST_TRANSFER : CORE_FIRST_TRANSFER, $sformatf("read of QUEUE_LEVEL after the %s reset", which));
        check_first_transfer(write_id, round ? axi_release_edge : core_release_edge,
                             round ? AXI_FIRST_TRANSFER : CORE_FIRST_TRANSFER, $sformatf("read-only write after the %s reset", which));
        if (!access_level_exact[read_id]) fail("QUEUE_LEVEL after the reset checked against the bound only");
        if (round == 0 && access_data[read_id] !== 32'h0)
          fail($sformatf("QUEUE_LEVEL 0x%08h in the first cycle after the core reset", access_data[read_id]));
        if (round == 1 && access_data[read_id][9:0] == 0 && access_data[read_id][25:16] == 0)
          fail("both queues read empty after an AXI reset alone");
        if (access_response[write_id] !== RESP_SLVERR) fail("read-only write after the reset not answered SLVERR");
        $display("QUEUE_LEVEL 0x%08h after the %s reset", access_data[read_id], which);
        if (round == 0) wait_clear();
        check_status_registers();

        // The records of the traffic make a set of their own
        ready_mode[0] = 0;
        ready_mode[1] = 0;
        settle();
        wait_results();
        check_status_registers();
        sweep();
        check_status_registers();
      end
    endtask

    // Writes with all, some and no strobes to every read-only register get SLVERR and change nothing. CMD, EVENTS
    // and the masks take an empty write with OKAY, and unmapped addresses keep answering SLVERR with data 0.
    task readonly_writes();
      logic [11:0] fixed[9] = '{ADDR_ID, ADDR_STATUS, ADDR_SET_ID, ADDR_PARITY_COUNT, ADDR_QUEUE_LEVEL,
                                ADDR_OVERFLOW_COUNT, 12'h034, 12'h038, 12'h03C};
      logic [11:0] unmapped[8] = '{12'h028, 12'h02C, 12'h040, 12'h0A0, 12'h0FC, 12'h200, 12'h804, 12'hFFC};
      logic [3:0] strobes[5] = '{4'hF, 4'h1, 4'h6, 4'h8, 4'h0};
      logic [31:0] data[3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5};
      logic [11:0] targets[$];
      logic [25:0] burst;
      logic [31:0] value;
      int write_id;

      // Counts, events, masks and both levels away from their reset values
      write_masks(8'h01, 8'h0E, 8'hF0);
      for (int i = 0; i < 4; i++) offer(make_record(2'(i), random_burst(), 3'd2, 64'h30, 1));
      overflow_burst(1, 3, 2);
      for (int i = 0; i < 60; i++) begin
        burst = random_burst();
        offer(make_record(2'(i), burst, 3'(i % 2), even_mask(burst)));
      end
      settle();
      ready_mode[0] = 1;
      ready_mode[1] = 1;
      if (model.event_sweep_done) write_register(ADDR_EVENTS, 32'h1);
      command();
      wait_sweep_done();
      for (int i = 0; i < 3; i++) offer(make_record(2'(i), random_burst(), 3'd2, 64'h30, 1));
      overflow_burst(3, 2, 2);
      settle();
      write_masks(8'h81, 8'h1C, 8'hE0);
      check_status_registers();
      check_class_counts();
      read_register(ADDR_QUEUE_LEVEL, value);
      if (value[9:0] == 0 || value[25:16] == 0) fail($sformatf("QUEUE_LEVEL 0x%08h before the writes, a queue empty", value));

      // Read-only writes
      foreach (fixed[i]) targets.push_back(fixed[i]);
      for (int i = 0; i < 64; i++) targets.push_back(ADDR_CLASS_COUNT + 12'(4 * i));
      foreach (targets[t])
        foreach (strobes[k]) begin
          write_id = start_write(targets[t] | 12'(k % 4), data[(t + k) % 3], strobes[k]);
          wait_access(write_id);
          if (access_response[write_id] !== RESP_SLVERR)
            fail($sformatf("write of 0x%03h with strobes %b answered %b", targets[t], strobes[k], access_response[write_id]));
        end
      check_status_registers();
      check_class_counts();
      check_register(ADDR_ID, "ID");

      // Writable registers with no strobe, and CMD
      foreach (strobes[k]) write_register(ADDR_CMD, 32'h0, strobes[k]);
      write_register(ADDR_CMD, 32'hFFFF_FFFF, 4'h0);
      write_register(ADDR_CMD, 32'hFFFF_FFFF, 4'hE);
      write_register(ADDR_EVENTS, 32'hFFFF_FFFF, 4'h0);
      write_register(ADDR_HARD_MASK, 32'hFFFF_FFFF, 4'h0);
      write_register(ADDR_RET_MASK, 32'h0000_0000, 4'h0);
      write_register(ADDR_DIST_MASK, 32'h0000_0055, 4'h0);
      ticks(20);
      check_register(ADDR_CMD, "CMD");
      check_status_registers();
      check_class_counts();

      // Unmapped addresses
      foreach (unmapped[u])
        foreach (strobes[k]) begin
          write_register(unmapped[u] | 12'(k % 4), data[(u + k) % 3], strobes[k]);
          check_register(unmapped[u] | 12'(k % 4), $sformatf("unmapped 0x%03h", unmapped[u]));
        end
      ticks(20);
      check_status_registers();
      check_class_counts();
      check_register(ADDR_ID, "ID");

      ready_mode[0] = 0;
      ready_mode[1] = 0;
      wait_results();
      check_status_registers();
    endtask

    // MAIN
    function new(virtual wfl_pins pins);
      this.pins = pins;
      model = new();
    endfunction

    task run();
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.8125;
      void'($value$plusargs("test=%s", test_name));
      if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
      if (random_state == 0) random_state = 1;
      for (int i = 0; i < 8; i++) void'(random32());
      $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);
      fork
        run_cycles();
        watchdog();
      join_none
      case (test_name)
        "workload": test_workload();
        "resets": test_resets();
        "hazards": test_hazards();
        "lane_fill": test_lane_fill();
        "two_sets": test_two_sets();
        "sweep_cmd": test_sweep_cmd();
        "isolated": test_isolated();
        "status": test_status();
        "queues": test_queues();
        "regs": test_regs();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      if (model.outstanding(0) + model.outstanding(1) != 0) fail("results still due at the end");
      if (cut_pending) fail("a command was never swept");
      ticks(4);
      finish_run();
    endtask

    // Time limit, in case the cycle loop itself stops. It lies above every test's cycle budget.
    task watchdog();
      #(1.0e6);
      fail("watchdog: 1 ms of simulated time");
      finish_run();
    endtask

  endclass

endpackage
