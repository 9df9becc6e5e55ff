// Replay mirror: keeps the last 128 good flits by sequence number and compares each
// go-back-N replay beat for beat with the stored original, leaving out the fields that a
// transmitter regenerates in a replay (sequence field, explicit flag and CRC). A delay line brings beat 0
// to the macros six cycles after the deskew, in the cycle the flit's status is registered.
// The slot lookup runs a cycle earlier on the number the flit gets if its CRC is good,
// so the decision only qualifies that lookup with the status. Unnumbered flits are
// neither stored nor compared.
module flm_replay_mirror (
  input              clk,
  input              rst,
  input              core_clk,
  input              unit_enable,
  input              test_enable,
  input              realign,

  input              beat_valid,
  input      [511:0] beat_data,
  input        [1:0] beat_index,

  input              pre_valid,
  input        [9:0] pre_seq,
  input              pre_numbered,
  input        [1:0] pre_format,
  input              st_valid,
  input              st_raw,
  input              st_good,
  input       [31:0] st_count,

  input              creg_start,
  input              creg_sel,
  input              creg_write,
  input       [11:0] creg_addr,
  output reg         creg_ack,
  output reg  [31:0] creg_rdata,

  output reg         m_original,
  output reg         m_matched,
  output reg         m_mismatch,
  output reg         m_stored,
  output reg         m_outside,
  output reg   [9:0] m_seq,
  output reg  [31:0] m_count
);

  // Delay line, cycles 1 to 7
  reg [511:0] stage_data [1:7];
  reg   [6:1] stage_valid;
  reg   [1:0] stage_index [1:6];

  integer stage;

  always @(posedge clk) begin
    stage_data[1] <= beat_data;
    stage_index[1] <= beat_index;
    for (stage = 2; stage <= 7; stage = stage + 1)
      stage_data[stage] <= stage_data[stage-1];
    for (stage = 2; stage <= 6; stage = stage + 1)
      stage_index[stage] <= stage_index[stage-1];
  end

  always @(posedge clk) begin
    if (rst)
      stage_valid <= 6'd0;
    else
      stage_valid <= {stage_valid[5:1], beat_valid};
  end

  // Realignment empties the mirror four cycles after the pulse, after the last old flit's
  // decision and before the first new flit's lookup
  reg [3:0] realign_delay;

  always @(posedge clk) begin
    if (rst)
      realign_delay <= 4'd0;
    else
      realign_delay <= {realign_delay[2:0], realign};
  end

  wire empty_mirror;

  // Slot table. A slot keeps only its valid bit, because top clears every slot that it
  // skips, so a valid slot within 128 numbers of top always holds its own number.
  reg [127:0] slot_valid;
  reg   [9:0] top;
  reg         top_valid;

  // Lookup at cycle 2. For an original, behind of 896 or less is a move of 128 or more.
  reg       look_numbered;
  reg       look_hit;
  reg       look_forward;
  reg       look_window;
  reg       look_jump;
  reg       look_wrap;
  reg [9:0] look_seq;

  wire [9:0] behind = top - pre_seq;

  always @(posedge clk) begin
    look_numbered <= pre_numbered;
    look_hit <= slot_valid[pre_seq[6:0]];
    look_forward <= ~top_valid | (behind[9] & (|behind[8:0]));
    look_window <= behind[9:7] == 3'd0;
    look_jump <= behind <= 10'd896;
    look_wrap <= pre_seq[6:0] < top[6:0];
    look_seq <= pre_seq;
  end

  // Decision at cycle 3
  wire accept = st_valid & st_good & look_numbered;
  wire take_original = accept & look_forward;
  wire take_compare = accept & ~look_forward & look_window & look_hit;
  wire take_store = accept & ~look_forward & look_window & ~look_hit;
  wire take_outside = accept & ~look_forward & ~look_window;

  reg       action_read;
  reg       action_write;
  reg [6:0] action_slot;
  reg [4:0] action_class;
  reg [9:0] action_seq;
  reg [31:0] action_count;
  reg  [1:0] action_format;

  always @(posedge clk) begin
    if (rst) begin
      action_read <= 1'b0;
      action_write <= 1'b0;
    end else if (st_valid) begin
      action_read <= take_compare;
      action_write <= take_original | take_store;
    end
  end

  always @(posedge clk) begin
    if (st_valid) begin
      action_slot <= look_seq[6:0];
      action_class <= {take_outside, take_store, take_compare, take_original, accept};
      action_seq <= look_seq;
      action_count <= st_count;
      action_format <= pre_format;
    end
  end

  // Slots that top skipped are cleared at cycle 4, between the old top slot and the new one
  reg       clear_pending;
  reg       clear_all;
  reg       clear_wrap;
  reg [6:0] clear_from;

  always @(posedge clk) begin
    if (rst)
      clear_pending <= 1'b0;
    else
      clear_pending <= take_original;
  end

  always @(posedge clk) begin
    if (take_original) begin
      clear_all <= look_jump;
      clear_wrap <= look_wrap;
      clear_from <= top[6:0];
    end
  end

  reg [127:0] skipped;
  reg         above_from;
  reg         below_top;

  integer slot;

  always @(*) begin
    for (slot = 0; slot < 128; slot = slot + 1) begin
      above_from = slot[6:0] > clear_from;
      below_top = slot[6:0] < top[6:0];
      skipped[slot] = (slot[6:0] != top[6:0]) & (clear_all | (clear_wrap ? (above_from | below_top) : (above_from & below_top)));
    end
  end

  // Mirror age in non-raw flits since top was last written. At 256 the mirror empties as on
  // realignment, so a long run of missed originals never leaves top half the numbers behind.
  reg [7:0] age;
  reg       age_expired;

  always @(posedge clk) begin
    if (rst | empty_mirror) begin
      age <= 8'd0;
      age_expired <= 1'b0;
    end else begin
      age_expired <= st_valid & ~st_raw & top_valid & ~take_original & (age == 8'd255);
      if (take_original)
        age <= 8'd0;
      else if (st_valid & ~st_raw & top_valid)
        age <= age + 8'd1;
    end
  end

  assign empty_mirror = realign_delay[3] | age_expired;

  always @(posedge clk) begin
    if (rst | empty_mirror) begin
      slot_valid <= 128'd0;
      top_valid <= 1'b0;
      top <= 10'd0;
    end else begin
      if (clear_pending)
        slot_valid <= slot_valid & ~skipped;
      if (take_original | take_store)
        slot_valid[look_seq[6:0]] <= 1'b1;
      if (take_original) begin
        top_valid <= 1'b1;
        top <= look_seq;
      end
    end
  end

  // Macro access, beat 0 from the decision and later beats from the held action
  wire       access_read = st_valid ? take_compare : action_read & stage_valid[6];
  wire       access_write = st_valid ? (take_original | take_store) : action_write & stage_valid[6];
  wire [6:0] access_slot = st_valid ? look_seq[6:0] : action_slot;
  wire [7:0] access_address = {access_slot[5:0], stage_index[6]};

  wire [1:0] bank_enable;
  wire [511:0] bank_rdata [0:1];

  assign bank_enable[0] = (access_read | access_write) & ~access_slot[6];
  assign bank_enable[1] = (access_read | access_write) & access_slot[6];

  // Bank clocks
  // A bank's gate opens for every beat of a numbered flit in that bank at the mirror stage,
  // whether or not the beat is then written or compared. The enable is registered a cycle
  // ahead from the delay line and the flit's number, so it stays out of the slot lookup.
  // The gates take the core clock beside the unit's root gate, qualified by the root gate's
  // own enable, so the banks can be clocked ahead of the registers that feed them.
  reg  [1:0] bank_open;
  reg        open_numbered;

  wire next_beat = pre_valid | stage_valid[5];
  wire next_numbered = pre_valid ? pre_numbered : open_numbered;
  wire next_slot_high = pre_valid ? pre_seq[6] : access_slot[6];

  always @(posedge clk) begin
    if (rst) begin
      bank_open <= 2'b00;
      open_numbered <= 1'b0;
    end else begin
      bank_open[0] <= next_beat & next_numbered & ~next_slot_high;
      bank_open[1] <= next_beat & next_numbered & next_slot_high;
      open_numbered <= next_numbered;
    end
  end

  genvar bank;
  genvar column;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      wire bank_clk;
      wire gate_enable = unit_enable & bank_open[bank];

      flm_clock_gate u_bank_gate (
        .clk        (core_clk),
        .enable     (gate_enable),
        .test_enable(test_enable),
        .gclk       (bank_clk)
      );

      bank_gated: assert property (@(posedge clk) disable iff (rst) bank_enable[bank] |-> gate_enable)
        else $error("mirror bank %0d accessed with its clock gate shut", bank);

      for (column = 0; column < 4; column = column + 1) begin : g_column
        flm_sram_256x128 u_sram (
          .clk  (bank_clk),
          .ce   (bank_enable[bank]),
          .we   (access_write),
          .addr (access_address),
          .wdata(stage_data[6][128*column +: 128]),
          .rdata(bank_rdata[bank][128*column +: 128])
        );
      end
    end
  endgenerate

  // Fields left out of the compare, by the replay's format and the beat at the macros.
  // A replay regenerates its sequence field, explicit flag and CRC fields, so only these differ
  // from the original in an honest replay.
  localparam [1:0] FORMAT_START_HEADER = 2'd1;
  localparam [1:0] FORMAT_END_HEADER = 2'd2;
  localparam [1:0] FORMAT_LATENCY = 2'd3;

  wire [1:0] access_format = st_valid ? pre_format : action_format;
  wire [1:0] access_index = stage_index[6];
  reg        skip_start_header;
  reg        skip_end_header;
  reg        skip_standard_crc;
  reg        skip_latency_crc;
  reg [511:0] compare_mask;

  always @(posedge clk) begin
    skip_start_header <= access_index == 2'd0 && (access_format == FORMAT_START_HEADER || access_format == FORMAT_LATENCY);
    skip_end_header <= access_index == 2'd3 && access_format == FORMAT_END_HEADER;
    skip_standard_crc <= access_index == 2'd3 && (access_format == FORMAT_START_HEADER || access_format == FORMAT_END_HEADER);
    skip_latency_crc <= access_index[0] && access_format == FORMAT_LATENCY;
  end

  always @(*) begin
    compare_mask = {512{1'b1}};
    if (skip_start_header)
      compare_mask[10:0] = 11'd0;
    if (skip_end_header)
      compare_mask[362:352] = 11'd0;
    if (skip_standard_crc)
      compare_mask[495:464] = 32'd0;
    if (skip_latency_crc)
      compare_mask[511:496] = 16'd0;
  end

  // Compare, reduced to bytes after the macro output and to columns a cycle later
  reg        compare_1;
  reg  [3:0] compare_bank;
  reg        compare_2;
  reg        compare_3;
  reg [63:0] partial_difference;
  reg  [3:0] column_difference;

  // One bank select per column keeps the load on each select register local
  wire [511:0] stored_beat;
  wire [511:0] beat_difference = (stored_beat ^ stage_data[7]) & compare_mask;

  generate
    for (column = 0; column < 4; column = column + 1) begin : g_select
      assign stored_beat[128*column +: 128] = compare_bank[column] ? bank_rdata[1][128*column +: 128] : bank_rdata[0][128*column +: 128];
    end
  endgenerate

  integer group;

  always @(posedge clk) begin
    compare_bank <= {4{access_slot[6]}};
    for (group = 0; group < 64; group = group + 1)
      partial_difference[group] <= |beat_difference[8*group +: 8];
    for (group = 0; group < 4; group = group + 1)
      column_difference[group] <= |partial_difference[16*group +: 16];
  end

  always @(posedge clk) begin
    if (rst) begin
      compare_1 <= 1'b0;
      compare_2 <= 1'b0;
      compare_3 <= 1'b0;
    end else begin
      compare_1 <= access_read;
      compare_2 <= compare_1;
      compare_3 <= compare_2;
    end
  end

  // Outcome of the flit after its last compare
  reg       outcome_1;
  reg       outcome_2;
  reg       outcome_3;
  reg       difference_seen;
  reg [4:1] outcome_class;

  wire beat_differs = compare_3 & (|column_difference);
  wire flit_differs = difference_seen | beat_differs;
  wire last_access = stage_valid[6] & (stage_index[6] == 2'd3);

  always @(posedge clk) begin
    if (last_access) begin
      outcome_class <= action_class[4:1];
      m_seq <= action_seq;
      m_count <= action_count;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      outcome_1 <= 1'b0;
      outcome_2 <= 1'b0;
      outcome_3 <= 1'b0;
      difference_seen <= 1'b0;
      m_original <= 1'b0;
      m_matched <= 1'b0;
      m_mismatch <= 1'b0;
      m_stored <= 1'b0;
      m_outside <= 1'b0;
    end else begin
      outcome_1 <= last_access & action_class[0];
      outcome_2 <= outcome_1;
      outcome_3 <= outcome_2;
      difference_seen <= ~outcome_3 & flit_differs;
      m_original <= outcome_3 & outcome_class[1];
      m_matched <= outcome_3 & outcome_class[2] & ~flit_differs;
      m_mismatch <= outcome_3 & outcome_class[2] & flit_differs;
      m_stored <= outcome_3 & outcome_class[3];
      m_outside <= outcome_3 & outcome_class[4];
    end
  end

  // MIRROR_STATUS
  always @(posedge clk) begin
    if (rst) begin
      creg_ack <= 1'b0;
      creg_rdata <= 32'd0;
    end else begin
      creg_ack <= creg_start & creg_sel;
      if (creg_start & creg_sel & ~creg_write & (creg_addr == 12'h040))
        creg_rdata <= {15'd0, top_valid, 6'd0, top};
      else
        creg_rdata <= 32'd0;
    end
  end

endmodule
