// Hash table lane with two-way sets and write forwarding.
module wfl_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upd_valid,
  input  logic [31:0] upd_key,
  input  logic [2:0]  upd_trial,
  input  logic        mnt_valid,      // clear or sweep access, never with upd_valid
  input  logic        mnt_read,       // sweep: read the set before it is cleared
  input  logic [8:0]  mnt_index,
  output logic        swp_valid,
  output logic [8:0]  swp_index,
  output logic [31:0] swp_way0,
  output logic [31:0] swp_way1,
  output logic        overflow,
  output logic        busy
);

  // SET INDEX
  logic [22:0] upd_tag;
  logic [8:0]  upd_index;

  assign upd_tag = upd_key[31:9];
  assign upd_index = upd_key[8:0] ^ upd_tag[8:0] ^ upd_tag[17:9] ^ {4'b0, upd_tag[22:18]};

  // STAGE I
  logic        i_valid;
  logic        i_maint;
  logic        i_read;
  logic [8:0]  i_index;
  logic [22:0] i_tag;
  logic [2:0]  i_trial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_valid <= 1'b0;
      i_maint <= 1'b0;
      i_read <= 1'b0;
    end else begin
      i_valid <= upd_valid | mnt_valid;
      i_maint <= mnt_valid;
      i_read <= upd_valid | (mnt_valid & mnt_read);
    end
  end

  always_ff @(posedge clk) begin
    i_index <= mnt_valid ? mnt_index : upd_index;
    i_tag <= upd_tag;
    i_trial <= upd_trial;
  end

  // STAGE A
  logic        a_valid;
  logic        a_maint;
  logic        a_read;
  logic [8:0]  a_index;
  logic [22:0] a_tag;
  logic [2:0]  a_trial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_maint <= 1'b0;
      a_read <= 1'b0;
    end else begin
      a_valid <= i_valid;
      a_maint <= i_maint;
      a_read <= i_read;
    end
  end

  always_ff @(posedge clk) begin
    a_index <= i_index;
    a_tag <= i_tag;
    a_trial <= i_trial;
  end

  // STAGE M
  logic        m_valid;
  logic        m_maint;
  logic        m_read;
  logic [8:0]  m_index;
  logic [22:0] m_tag;
  logic [2:0]  m_trial;
  logic        m_match_w;       // set of the update now in W
  logic        m_match_d1;      // set of the write one cycle after W
  logic        m_match_d2;      // set of the write two cycles after W
  logic [31:0] cap0;
  logic [31:0] cap1;

  // STAGE W AND DONE
  logic [1:0]  w_we;
  logic [8:0]  w_index;
  logic [31:0] w_data;
  logic        w_overflow;
  logic [1:0]  d1_we;
  logic [8:0]  d1_index;
  logic [31:0] d1_data;
  logic [1:0]  d2_we;
  logic [31:0] d2_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_maint <= 1'b0;
      m_read <= 1'b0;
    end else begin
      m_valid <= a_valid;
      m_maint <= a_maint;
      m_read <= a_read;
    end
  end

  // The sources advance one stage as this update enters M, so A compares
  // against the stage ahead of each.
  always_ff @(posedge clk) begin
    m_index <= a_index;
    m_tag <= a_tag;
    m_trial <= a_trial;
    m_match_w <= a_index == m_index;
    m_match_d1 <= a_index == w_index;
    m_match_d2 <= a_index == d1_index;
  end

  // SRAMS
  logic        rd_en;
  logic [31:0] rd_data0;
  logic [31:0] rd_data1;

  assign rd_en = i_valid & i_read;

  wfl_sram_2p_512x32 u_way0 (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (i_index),
    .rd_data (rd_data0),
    .wr_en   (w_we[0]),
    .wr_addr (w_index),
    .wr_data (w_data)
  );

  wfl_sram_2p_512x32 u_way1 (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (i_index),
    .rd_data (rd_data1),
    .wr_en   (w_we[1]),
    .wr_addr (w_index),
    .wr_data (w_data)
  );

  // Capture registers take the macro outputs with nothing in front.
  always_ff @(posedge clk) begin
    cap0 <= rd_data0;
    cap1 <= rd_data1;
  end

  // FORWARDING
  logic [31:0] word0;
  logic [31:0] word1;

  always_comb begin
    if (m_match_w && w_we[0]) begin
      word0 = w_data;
    end else if (m_match_d1 && d1_we[0]) begin
      word0 = d1_data;
    end else if (m_match_d2 && d2_we[0]) begin
      word0 = d2_data;
    end else begin
      word0 = cap0;
    end
  end

  always_comb begin
    if (m_match_w && w_we[1]) begin
      word1 = w_data;
    end else if (m_match_d1 && d1_we[1]) begin
      word1 = d1_data;
    end else if (m_match_d2 && d2_we[1]) begin
      word1 = d2_data;
    end else begin
      word1 = cap1;
    end
  end

  // MERGE
  logic       update;
  logic       hit0;
  logic       hit1;
  logic       take0;
  logic       take1;
  logic [7:0] trial_bit;
  logic [7:0] history;

  assign update = m_valid & ~m_maint;
  assign hit0 = word0[31] & (word0[30:8] == m_tag);
  assign hit1 = word1[31] & (word1[30:8] == m_tag);
  assign take0 = hit0 | (~hit1 & ~word0[31]);
  assign take1 = ~take0 & (hit1 | ~word1[31]);
  assign trial_bit = 8'b1 << m_trial;

  always_comb begin
    if (hit0) begin
      history = word0[7:0] | trial_bit;
    end else if (hit1) begin
      history = word1[7:0] | trial_bit;
    end else begin
      history = trial_bit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_we <= 2'b00;
      w_overflow <= 1'b0;
      d1_we <= 2'b00;
      d2_we <= 2'b00;
    end else begin
      if (m_maint) begin
        w_we <= {m_valid, m_valid};
      end else begin
        w_we <= {update & take1, update & take0};
      end
      w_overflow <= update & ~take0 & ~take1;
      d1_we <= w_we;
      d2_we <= d1_we;
    end
  end

  // Clear and sweep accesses write zero to both ways.
  always_ff @(posedge clk) begin
    w_index <= m_index;
    w_data <= m_maint ? 32'b0 : {1'b1, m_tag, history};
    d1_index <= w_index;
    d1_data <= w_data;
    d2_data <= d1_data;
  end

  // SWEEP TAP
  assign swp_valid = m_valid & m_maint & m_read;
  assign swp_index = m_index;
  assign swp_way0 = word0;
  assign swp_way1 = word1;

  // STATUS
  assign overflow = w_overflow;
  assign busy = i_valid | a_valid | m_valid | (|w_we) | w_overflow;

  // CHECKS
  always_comb begin
    if (rst_n) begin
      if (update) begin
        assert final (!(hit0 && hit1));
      end
      assert final (!(upd_valid && mnt_valid));
    end
  end

endmodule
