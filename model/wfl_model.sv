package wfl_model;

  localparam int PARTS = 4;
  localparam int LANES = 2;
  localparam int SETS = 512;
  localparam int FILTER_ENTRIES = 16;

  localparam logic [31:0] ID_VALUE = 32'h5746_4C01;
  localparam logic [7:0] HARD_RESET = 8'h3F;
  localparam logic [7:0] RET_RESET = 8'h3E;
  localparam logic [7:0] DIST_RESET = 8'hC0;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CMD = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_EVENTS = 12'h00C;
  localparam logic [11:0] ADDR_HARD_MASK = 12'h010;
  localparam logic [11:0] ADDR_RET_MASK = 12'h014;
  localparam logic [11:0] ADDR_DIST_MASK = 12'h018;
  localparam logic [11:0] ADDR_SET_ID = 12'h01C;
  localparam logic [11:0] ADDR_PARITY_COUNT = 12'h020;
  localparam logic [11:0] ADDR_QUEUE_LEVEL = 12'h024;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h030;
  localparam logic [11:0] ADDR_CLASS_COUNT = 12'h100;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int QUEUE_HOLD = 514;          // results a stalled queue holds, its read pipeline and output stage included

  // KEY AND HASHES
  function automatic logic [8:0] tag_fold(input logic [22:0] tag);
    return tag[8:0] ^ tag[17:9] ^ {4'b0, tag[22:18]};
  endfunction

  function automatic logic [22:0] key_tag(input logic [31:0] key);
    return key[31:9];
  endfunction

  function automatic logic [8:0] key_index(input logic [31:0] key);
    return key[8:0] ^ tag_fold(key[31:9]);
  endfunction

  function automatic logic key_lane(input logic [31:0] key);
    return key[0] ^ key[3] ^ key[9] ^ key[13];
  endfunction

  function automatic logic [31:0] entry_key(input logic [22:0] tag, input logic [8:0] index);
    return {tag, index ^ tag_fold(tag)};
  endfunction

  // The part of the index that a tag alone decides in the lane hash.
  function automatic logic tag_lane(input logic [22:0] tag);
    return tag[3] ^ tag[4] ^ tag[9] ^ tag[12] ^ tag[18] ^ tag[21];
  endfunction

  // RECORDS
  // A burst is key[31:6], that is {bank, row, burst_col}; a mask position is key[5:0].
  function automatic logic [31:0] cell_key(input logic [25:0] burst, input int position);
    logic [5:0] m;
    m = position[5:0];
    return {burst, m};
  endfunction

  function automatic logic [95:0] make_record(input logic [1:0] bg, input logic [25:0] burst, input logic [2:0] trial,
                                              input logic [63:0] mask, input bit bad_parity = 0);
    logic [94:0] body;
    body = {bg, burst, trial, mask};
    return {(^body) ^ bad_parity, body};
  endfunction

  function automatic logic [25:0] record_burst(input logic [95:0] record);
    return record[92:67];
  endfunction

  // Mask positions of a burst that fall in one lane.
  function automatic logic [63:0] lane_positions(input logic [25:0] burst, input int lane);
    logic [63:0] positions;
    positions = '0;
    for (int m = 0; m < 64; m++)
      if (key_lane(cell_key(burst, m)) == lane[0]) positions[m] = 1'b1;
    return positions;
  endfunction

  function automatic int count_ones(input logic [63:0] value);
    int ones;
    ones = 0;
    for (int i = 0; i < 64; i++) ones += int'(value[i]);
    return ones;
  endfunction

  // CLASSIFICATION
  function automatic logic [1:0] classify(input logic [7:0] history, input logic [7:0] hard_mask,
                                          input logic [7:0] ret_mask, input logic [7:0] dist_mask);
    logic [7:0] kept, lowest, from_lowest;
    if (hard_mask != 8'h00 && (history & hard_mask) == hard_mask) return 2'd0;
    kept = history & ret_mask;
    lowest = kept & (~kept + 8'd1);
    from_lowest = ~(lowest - 8'd1);
    if ((history & ~ret_mask) == 8'h00 && kept != 8'h00 && kept == (ret_mask & from_lowest)) return 2'd1;
    if ((history & ~dist_mask) == 8'h00) return 2'd2;
    return 2'd3;
  endfunction

  function automatic logic [63:0] result_word(input logic [19:0] set_id, input logic [1:0] class_code, input logic [1:0] bg,
                                              input logic [31:0] key, input logic [7:0] history);
    return {set_id, class_code, bg, key, history};
  endfunction

  function automatic string result_text(input logic [63:0] word);
    return $sformatf("%016h (set %0d class %0d bg %0d bank %0d row 0x%05h col 0x%03h dq %0d history 0x%02h)", word,
                     word[63:44], word[43:42], word[41:40], word[39:38], word[37:21], word[20:11], word[10:8], word[7:0]);
  endfunction

  function automatic bit mapped(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word <= ADDR_QUEUE_LEVEL) return 1;
    if (word >= ADDR_OVERFLOW_COUNT && word <= 12'h03C) return 1;
    if (word >= ADDR_CLASS_COUNT && word <= 12'h1FC) return 1;
    return 0;
  endfunction

  // Every other mapped register is read-only, and a write to it gets SLVERR.
  function automatic bit writable(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word inside {ADDR_CMD, ADDR_EVENTS, ADDR_HARD_MASK, ADDR_RET_MASK, ADDR_DIST_MASK};
  endfunction

  function automatic logic [31:0] level_word(input int unsigned hard, input int unsigned log);
    return {6'd0, 10'(log), 6'd0, 10'(hard)};
  endfunction

  // REFERENCE MODEL
  class wfl_reference;

    // AXI-domain registers
    logic [7:0] hard_mask, ret_mask, dist_mask;

    // Filters, one per partition
    bit filter_valid[PARTS][FILTER_ENTRIES];
    logic [28:0] filter_key[PARTS][FILTER_ENTRIES];
    logic [63:0] filter_seen[PARTS][FILTER_ENTRIES];
    int filter_pointer[PARTS];

    // Tables
    bit way_valid[PARTS][LANES][SETS][2];
    logic [22:0] way_tag[PARTS][LANES][SETS][2];
    logic [7:0] way_history[PARTS][LANES][SETS][2];

    // Counts and sticky events
    int unsigned parity_count;
    int unsigned overflow_count[PARTS];
    int unsigned overflow_drops[PARTS];       // drops since the last clear, unsaturated
    int unsigned overflow_cleared[PARTS];     // drops that the last clear removed
    bit event_sweep_done, event_rejected, event_parity;
    bit event_overflow[PARTS];
    int unsigned class_count[16][4];
    int unsigned set_counter;

    // Sweep in progress
    bit sweep_active;
    logic [7:0] shadow_hard, shadow_ret, shadow_dist;
    logic [19:0] shadow_set;
    logic [63:0] expected[2][PARTS][$];
    int unsigned sweeps_run;

    // Statistics
    int unsigned records, parity_drops, filtered, updates, hits, misses, overflows;

    function new();
      axi_reset();
      core_reset();
      records = 0;
      parity_drops = 0;
      filtered = 0;
      updates = 0;
      hits = 0;
      misses = 0;
      overflows = 0;
      sweeps_run = 0;
    endfunction

    function void axi_reset();
      hard_mask = HARD_RESET;
      ret_mask = RET_RESET;
      dist_mask = DIST_RESET;
    endfunction

    function void invalidate_filter(int part);
      for (int e = 0; e < FILTER_ENTRIES; e++) begin
        filter_valid[part][e] = 0;
        filter_key[part][e] = '0;
        filter_seen[part][e] = '0;
      end
      filter_pointer[part] = 0;
    endfunction

    // Everything in the core domain, masks aside.
    function void core_reset();
      for (int p = 0; p < PARTS; p++) begin
        invalidate_filter(p);
        for (int l = 0; l < LANES; l++)
          for (int s = 0; s < SETS; s++)
            for (int w = 0; w < 2; w++) begin
              way_valid[p][l][s][w] = 0;
              way_tag[p][l][s][w] = '0;
              way_history[p][l][s][w] = '0;
            end
        overflow_count[p] = 0;
        overflow_drops[p] = 0;
        overflow_cleared[p] = 0;
        event_overflow[p] = 0;
        for (int q = 0; q < 2; q++) expected[q][p].delete();
      end
      for (int b = 0; b < 16; b++)
        for (int c = 0; c < 4; c++) class_count[b][c] = 0;
      parity_count = 0;
      event_sweep_done = 0;
      event_rejected = 0;
      event_parity = 0;
      set_counter = 0;
      sweep_active = 0;
      shadow_hard = '0;
      shadow_ret = '0;
      shadow_dist = '0;
      shadow_set = '0;
    endfunction

    // RECORD PATH
    function void record(logic [95:0] data);
      int part;
      logic [63:0] mask;
      logic [28:0] match_key;
      int found;
      records++;
      if (^data) begin
        parity_drops++;
        if (parity_count < 16'hFFFF) parity_count++;
        event_parity = 1;
        return;
      end
      part = int'(data[94:93]);
      mask = data[63:0];
      match_key = data[92:64];
      found = -1;
      for (int e = 0; e < FILTER_ENTRIES; e++)
        if (filter_valid[part][e] && filter_key[part][e] == match_key) found = e;
      if (found >= 0) begin
        mask = mask & ~filter_seen[part][found];
        filter_seen[part][found] |= data[63:0];
      end else if (mask != '0) begin
        filter_valid[part][filter_pointer[part]] = 1;
        filter_key[part][filter_pointer[part]] = match_key;
        filter_seen[part][filter_pointer[part]] = mask;
        filter_pointer[part] = (filter_pointer[part] + 1) % FILTER_ENTRIES;
      end
      if (mask == '0) begin
        filtered++;
        return;
      end
      // Lanes are independent, and each takes its bits lowest first.
      for (int m = 0; m < 64; m++)
        if (mask[m]) update(part, cell_key(data[92:67], m), data[66:64]);
    endfunction

    function void update(int part, logic [31:0] key, logic [2:0] trial);
      int lane, set, way;
      logic [22:0] tag;
      lane = int'(key_lane(key));
      set = int'(key_index(key));
      tag = key_tag(key);
      updates++;
      way = -1;
      for (int w = 1; w >= 0; w--)
        if (way_valid[part][lane][set][w] && way_tag[part][lane][set][w] == tag) way = w;
      if (way >= 0) begin
        hits++;
        way_history[part][lane][set][way][trial] = 1'b1;
        return;
      end
      for (int w = 1; w >= 0; w--)
        if (!way_valid[part][lane][set][w]) way = w;
      if (way < 0) begin
        overflows++;
        overflow_drops[part]++;
        overflow_count[part] = saturated(overflow_drops[part]);
        event_overflow[part] = 1;
        return;
      end
      misses++;
      way_valid[part][lane][set][way] = 1;
      way_tag[part][lane][set][way] = tag;
      way_history[part][lane][set][way] = 8'(1) << trial;
    endfunction

    // Cells that a lane holds in one set.
    function int occupancy(int part, int lane, int set);
      return int'(way_valid[part][lane][set][0]) + int'(way_valid[part][lane][set][1]);
    endfunction

    // REGISTER WRITES
    // Returns 1 when the write was a command that the core accepts.
    function bit axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
      logic [11:0] word;
      bit accepted;
      word = {address[11:2], 2'b00};
      accepted = 0;
      response = writable(address) ? RESP_OKAY : RESP_SLVERR;
      if (strobe[0] && writable(address)) begin
        case (word)
          ADDR_CMD: if (data[0]) accepted = command();
          ADDR_EVENTS: clear_events(data[7:0]);
          ADDR_HARD_MASK: hard_mask = data[7:0];
          ADDR_RET_MASK: ret_mask = data[7:0];
          ADDR_DIST_MASK: dist_mask = data[7:0];
          default: ;
        endcase
      end
      return accepted;
    endfunction

    function bit command();
      if (sweep_active) begin
        event_rejected = 1;
        return 0;
      end
      sweep_active = 1;
      shadow_hard = hard_mask;
      shadow_ret = ret_mask;
      shadow_dist = dist_mask;
      shadow_set = set_counter[19:0];
      set_counter = (set_counter + 1) & 32'h000F_FFFF;
      return 1;
    endfunction

    function void clear_events(logic [7:0] bits);
      if (bits[0]) event_sweep_done = 0;
      if (bits[1]) event_rejected = 0;
      if (bits[2]) begin
        event_parity = 0;
        parity_count = 0;
      end
      for (int p = 0; p < PARTS; p++)
        if (bits[4+p]) begin
          event_overflow[p] = 0;
          overflow_cleared[p] = overflow_drops[p];
          overflow_drops[p] = 0;
          overflow_count[p] = 0;
        end
    endfunction

    function int unsigned saturated(int unsigned count);
      return (count > 16'hFFFF) ? 16'hFFFF : count;
    endfunction

    // A clear that acts in a cycle with drops keeps those drops and every later one, and leaves the sticky bit set.
    // The model counts a drop when its record is accepted, well before the lane drops it, so the bench supplies
    // the count that the clear found (the last value before it acted).
    function void clear_during_drops(int part, int unsigned found);
      overflow_drops[part] = overflow_drops[part] + overflow_cleared[part] - found;
      overflow_cleared[part] = found;
      overflow_count[part] = saturated(overflow_drops[part]);
      if (overflow_drops[part] != 0) event_overflow[part] = 1;
    endfunction

    // SWEEP
    // Runs the accepted sweep over every partition, once all its records are in.
    function void sweep();
      logic [31:0] key;
      logic [1:0] class_code;
      logic [63:0] word;
      for (int b = 0; b < 16; b++)
        for (int c = 0; c < 4; c++) class_count[b][c] = 0;
      for (int p = 0; p < PARTS; p++) begin
        invalidate_filter(p);
        for (int l = 0; l < LANES; l++)
          for (int s = 0; s < SETS; s++) begin
            for (int w = 0; w < 2; w++)
              if (way_valid[p][l][s][w]) begin
                key = entry_key(way_tag[p][l][s][w], 9'(s));
                class_code = classify(way_history[p][l][s][w], shadow_hard, shadow_ret, shadow_dist);
                word = result_word(shadow_set, class_code, 2'(p), key, way_history[p][l][s][w]);
                expected[class_code == 2'd0 ? 0 : 1][p].push_back(word);
                class_count[{p[1:0], key[31:30]}][class_code]++;
              end
            for (int w = 0; w < 2; w++) begin
              way_valid[p][l][s][w] = 0;
              way_tag[p][l][s][w] = '0;
              way_history[p][l][s][w] = '0;
            end
          end
      end
      sweeps_run++;
    endfunction

    function void sweep_finished();
      sweep_active = 0;
      event_sweep_done = 1;
    endfunction

    function int unsigned outstanding(int queue);
      int unsigned total;
      total = 0;
      for (int p = 0; p < PARTS; p++) total += expected[queue][p].size();
      return total;
    endfunction

    // QUEUE LEVEL
    // Outside a sweep every result due on a port waits in its queue. During a sweep the level lies between 0
    // and the outstanding count, and never above the queue's room.
    function bit level_exact();
      return !sweep_active;
    endfunction

    function int unsigned queue_level(int queue);
      return outstanding(queue);
    endfunction

    // Results of the accepted sweep for one queue, from the table as it stands and the shadow masks.
    function int unsigned sweep_due(int queue);
      int unsigned total;
      logic [1:0] class_code;
      total = 0;
      for (int p = 0; p < PARTS; p++)
        for (int l = 0; l < LANES; l++)
          for (int s = 0; s < SETS; s++)
            for (int w = 0; w < 2; w++)
              if (way_valid[p][l][s][w]) begin
                class_code = classify(way_history[p][l][s][w], shadow_hard, shadow_ret, shadow_dist);
                if ((class_code != 2'd0) == queue[0]) total++;
              end
      return total;
    endfunction

    // Takes one result off a port and says what was wrong with it, or "" when it was due.
    function string take_result(int queue, logic [63:0] word);
      int part;
      logic [63:0] due;
      if ($isunknown(word)) return $sformatf("result with unknown bits %h", word);
      part = int'(word[41:40]);
      if (expected[queue][part].size() == 0)
        return $sformatf("unexpected result %s, nothing due from partition %0d", result_text(word), part);
      due = expected[queue][part].pop_front();
      if (word !== due) return $sformatf("result %s, expected %s", result_text(word), result_text(due));
      return "";
    endfunction

    // REGISTER READS
    // The value a read returns once the core is quiet; STATUS reads idle.
    function logic [31:0] read_value(logic [11:0] address);
      logic [11:0] word;
      int index;
      word = {address[11:2], 2'b00};
      if (word >= ADDR_CLASS_COUNT && word <= 12'h1FC) begin
        index = int'((word - ADDR_CLASS_COUNT) >> 2);
        return 32'(class_count[index / 4][index % 4] > 16'hFFFF ? 16'hFFFF : class_count[index / 4][index % 4]);
      end
      case (word)
        ADDR_ID: return ID_VALUE;
        ADDR_EVENTS: return events();
        ADDR_HARD_MASK: return {24'h0, hard_mask};
        ADDR_RET_MASK: return {24'h0, ret_mask};
        ADDR_DIST_MASK: return {24'h0, dist_mask};
        ADDR_SET_ID: return set_counter & 32'h000F_FFFF;
        ADDR_PARITY_COUNT: return parity_count;
        ADDR_QUEUE_LEVEL: return level_word(queue_level(0), queue_level(1));
        ADDR_OVERFLOW_COUNT: return overflow_count[0];
        12'h034: return overflow_count[1];
        12'h038: return overflow_count[2];
        12'h03C: return overflow_count[3];
        default: return 32'h0;
      endcase
    endfunction

    function logic [31:0] events();
      return {24'h0, event_overflow[3], event_overflow[2], event_overflow[1], event_overflow[0], 1'b0, event_parity,
              event_rejected, event_sweep_done};
    endfunction

  endclass

endpackage
