// Flit reassembly, CRC-16 check of each 128-byte half and sequence number assignment.
// Each beat's remainder is registered at cycle 1 as partial remainders of 32-bit groups,
// straight from the deskew register. At cycle 1 they are combined, the first beat of a
// half is advanced by 512 zero bits and XORed with the second, which gives the half
// syndromes at cycle 2 of the last beat and the flit status at cycle 3. A number is taken
// only from a good explicit header, and a good implied flit counts on from a numbered one.
module flm_format (
  input              clk,
  input              rst,
  input              realign,

  input              beat_valid,
  input      [511:0] beat_data,
  input        [1:0] beat_index,
  input              beat_last,

  input              creg_start,
  input              creg_sel,
  input              creg_write,
  input       [11:0] creg_addr,
  input        [1:0] creg_wdata,
  output reg         creg_ack,
  output reg  [31:0] creg_rdata,

  output             pre_status_valid,
  output             pre_good,
  output             pre_raw,
  output       [1:0] pre_format,
  output reg   [9:0] pre_seq,
  output reg         pre_numbered,

  output reg         st_valid,
  output reg         st_raw,
  output reg         st_good,
  output reg   [1:0] st_bad_half,
  output reg         st_numbered,
  output reg   [9:0] st_seq,
  output reg  [31:0] st_count
);

  localparam [1:0] FORMAT_RAW = 2'd0;
  localparam [1:0] FORMAT_END_HEADER = 2'd2;
  localparam [1:0] FORMAT_LATENCY = 2'd3;

  // CRC-16 0x8005 over the beat, bit 0 of byte 0 first, from a zero remainder
  function [511:0] beat_taps;
    input integer out_bit;
    reg [8191:0] state;
    reg [511:0] feedback;
    integer position;
    integer k;
    begin
      state = 8192'd0;
      for (position = 0; position < 512; position = position + 1) begin
        feedback = state[15*512 +: 512];
        feedback[position] = ~feedback[position];
        for (k = 15; k > 0; k = k - 1)
          state[k*512 +: 512] = state[(k-1)*512 +: 512];
        state[0 +: 512] = feedback;
        state[2*512 +: 512] = state[2*512 +: 512] ^ feedback;
        state[15*512 +: 512] = state[15*512 +: 512] ^ feedback;
      end
      beat_taps = state[out_bit*512 +: 512];
    end
  endfunction

  // Remainder after 512 further zero bits
  function [15:0] advance_taps;
    input integer out_bit;
    reg [255:0] state;
    reg [15:0] feedback;
    integer position;
    integer k;
    begin
      state = 256'd0;
      for (k = 0; k < 16; k = k + 1)
        state[k*16 + k] = 1'b1;
      for (position = 0; position < 512; position = position + 1) begin
        feedback = state[15*16 +: 16];
        for (k = 15; k > 0; k = k - 1)
          state[k*16 +: 16] = state[(k-1)*16 +: 16];
        state[0 +: 16] = feedback;
        state[2*16 +: 16] = state[2*16 +: 16] ^ feedback;
        state[15*16 +: 16] = state[15*16 +: 16] ^ feedback;
      end
      advance_taps = state[out_bit*16 +: 16];
    end
  endfunction

  // Format register
  reg [1:0] format_q;
  reg [1:0] flit_format;

  wire first_beat = beat_valid & (beat_index == 2'd0);

  always @(posedge clk) begin
    if (rst) begin
      format_q <= 2'd1;
      flit_format <= 2'd1;
    end else begin
      if (creg_start & creg_sel & creg_write & (creg_addr == 12'h000))
        format_q <= creg_wdata;
      if (first_beat)
        flit_format <= format_q;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      creg_ack <= 1'b0;
      creg_rdata <= 32'd0;
    end else begin
      creg_ack <= creg_start & creg_sel;
      if (creg_start & creg_sel & ~creg_write & (creg_addr == 12'h000))
        creg_rdata <= {30'd0, format_q};
      else
        creg_rdata <= 32'd0;
    end
  end

  // Restart of numbering
  reg restart_pending;
  reg flit_restart;

  always @(posedge clk) begin
    if (rst) begin
      restart_pending <= 1'b1;
      flit_restart <= 1'b1;
    end else begin
      restart_pending <= (restart_pending | realign) & ~first_beat;
      if (first_beat)
        flit_restart <= restart_pending | realign;
    end
  end

  // Partial remainders of 32-bit groups, so no XOR tree spans the whole beat in cycle 0.
  // The CRC fields have groups of their own and are cleared at cycle 1 by linearity.
  localparam GROUPS = 17;

  wire [16*GROUPS-1:0] group_remainder;
  reg  [16*GROUPS-1:0] group_q;

  genvar out_bit;
  genvar group;
  generate
    for (out_bit = 0; out_bit < 16; out_bit = out_bit + 1) begin : g_crc
      localparam [511:0] BEAT_TAPS = beat_taps(out_bit);
      for (group = 0; group < 14; group = group + 1) begin : g_group
        assign group_remainder[16*group + out_bit] = ^(beat_data[32*group +: 32] & BEAT_TAPS[32*group +: 32]);
      end
      assign group_remainder[16*14 + out_bit] = ^(beat_data[463:448] & BEAT_TAPS[463:448]);
      assign group_remainder[16*15 + out_bit] = ^(beat_data[495:464] & BEAT_TAPS[495:464]);
      assign group_remainder[16*16 + out_bit] = ^(beat_data[511:496] & BEAT_TAPS[511:496]);
    end
  endgenerate

  // CRC fields are zero in the message
  wire clear_top_pair = (beat_index == 2'd3) | ((beat_index == 2'd1) & (flit_format == FORMAT_LATENCY));
  wire clear_crc_pair = (beat_index == 2'd3) & (flit_format != FORMAT_LATENCY);

  reg clear_top_1;
  reg clear_crc_1;

  always @(posedge clk) begin
    group_q <= group_remainder;
    clear_top_1 <= clear_top_pair;
    clear_crc_1 <= clear_crc_pair;
  end

  reg [15:0] partial;

  integer combined;

  always @(*) begin
    partial = group_q[16*15 +: 16] & {16{~clear_crc_1}};
    partial = partial ^ (group_q[16*16 +: 16] & {16{~clear_top_1}});
    for (combined = 0; combined < 15; combined = combined + 1)
      partial = partial ^ group_q[16*combined +: 16];
  end

  // First remainder of a half after 512 further zero bits
  reg  [15:0] even_q;
  wire [15:0] even_advanced;

  generate
    for (out_bit = 0; out_bit < 16; out_bit = out_bit + 1) begin : g_advance
      localparam [15:0] ADVANCE_TAPS = advance_taps(out_bit);
      assign even_advanced[out_bit] = ^(even_q & ADVANCE_TAPS);
    end
  endgenerate

  // Cycle 1
  reg       valid_1;
  reg [1:0] index_1;
  reg [1:0] format_1;
  reg       restart_1;
  reg [15:0] field0_q;
  reg [15:0] field1_q;
  reg [10:0] header_q;

  wire last_beat = beat_valid & beat_last;

  always @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= beat_valid;
    end
  end

  always @(posedge clk) begin
    index_1 <= beat_index;
    if (last_beat) begin
      format_1 <= flit_format;
      restart_1 <= flit_restart;
    end
    if (first_beat)
      header_q <= beat_data[10:0];
    if (last_beat & (flit_format == FORMAT_END_HEADER))
      header_q <= beat_data[362:352];
    if (beat_valid & (beat_index == 2'd1) & (flit_format == FORMAT_LATENCY))
      field0_q <= beat_data[511:496];
    if (last_beat & (flit_format != FORMAT_LATENCY))
      field0_q <= beat_data[479:464];
    if (last_beat)
      field1_q <= (flit_format == FORMAT_LATENCY) ? beat_data[511:496] : beat_data[495:480];
  end

  // Half remainders and syndromes
  reg [15:0] half0_q;
  reg [15:0] syndrome0_q;
  reg [15:0] syndrome1_q;
  reg        valid_2;
  reg  [1:0] format_2;
  reg        restart_2;

  reg        have_previous;
  reg  [9:0] implied_q;

  wire last_1 = valid_1 & (index_1 == 2'd3);
  wire continue_numbering = have_previous & ~restart_1;

  // The beats of a flit are consecutive, so the first remainder of a half and the
  // syndromes need no enable
  always @(posedge clk) begin
    even_q <= partial;
    syndrome0_q <= half0_q ^ field0_q;
    syndrome1_q <= even_advanced ^ partial ^ field1_q;
    if (valid_1 & (index_1 == 2'd1))
      half0_q <= even_advanced ^ partial;
    if (last_1) begin
      format_2 <= format_1;
      restart_2 <= restart_1;
      pre_seq <= header_q[10] ? header_q[9:0] : implied_q;
      pre_numbered <= (format_1 != FORMAT_RAW) & (header_q[10] | continue_numbering);
    end
  end

  always @(posedge clk) begin
    if (rst)
      valid_2 <= 1'b0;
    else
      valid_2 <= last_1;
  end

  // Cycle 2: zero test
  wire half0_bad = |syndrome0_q;
  wire half1_bad = |syndrome1_q;
  wire crc_good = ~half0_bad & ~half1_bad;
  wire numbered = crc_good & pre_numbered;

  assign pre_status_valid = valid_2;
  assign pre_raw = format_2 == FORMAT_RAW;
  assign pre_format = format_2;
  assign pre_good = pre_raw | crc_good;

  reg [31:0] count_q;

  // A raw flit leaves the numbering as it was, except after a restart
  always @(posedge clk) begin
    if (rst) begin
      st_valid <= 1'b0;
      have_previous <= 1'b0;
      count_q <= 32'd0;
    end else begin
      st_valid <= valid_2;
      if (valid_2) begin
        count_q <= count_q + 32'd1;
        have_previous <= pre_raw ? (have_previous & ~restart_2) : numbered;
      end
    end
  end

  always @(posedge clk) begin
    if (valid_2) begin
      st_raw <= pre_raw;
      st_good <= pre_good;
      st_bad_half <= pre_raw ? 2'b00 : {half1_bad, half0_bad};
      st_numbered <= numbered;
      st_seq <= numbered ? pre_seq : 10'd0;
      st_count <= count_q;
      if (numbered)
        implied_q <= pre_seq + 10'd1;
    end
  end

endmodule
