// Global registers and the statistics counters of both directions. Every counter is 48 bits and
// adds its increment of the previous cycle, which is registered here so that the adders start
// from local flops. The carry out of the low 32 bits is added to the upper 16 bits a cycle later,
// so the upper part reads as its register plus that pending carry. A read of any low word copies
// that counter's upper part into one holding register, and every high-word read returns it.
module flm_stats #(
  parameter MATCH_ENTRIES = 8
) (
  input             clk,
  input             rst,

  input             creg_start,
  input             creg_write,
  input      [15:0] creg_addr,
  input      [31:0] creg_wdata,
  input             creg_sel_stats,
  output reg        stats_creg_ack,
  output reg [31:0] stats_creg_rdata,

  input       [1:0] st_valid,
  input       [1:0] st_raw,
  input       [1:0] st_good,
  input       [1:0] m_original,
  input       [1:0] m_matched,
  input       [1:0] m_mismatch,
  input       [1:0] m_stored,
  input       [1:0] m_outside,
  input       [1:0] skew_error,
  input       [1:0] missing_marker,
  input       [1:0] overrun,
  input       [3:0] evt_dropped,

  output      [7:0] evt_mask
);

  localparam [23:0] ID_NAME = 24'h464C4D;
  localparam  [3:0] ENTRIES_FIELD = MATCH_ENTRIES;

  // Local copy of the core reset, which drives the counter flops from here rather than from the
  // end of the block-wide reset tree. The unit leaves reset a cycle after the others.
  reg local_reset;

  always @(posedge clk) begin
    local_reset <= rst;
  end

  // Request registers. The bus is held for the whole access, so it is captured as it stands and
  // decoded from local flops, which keeps the decode off the long wires from the bridge.
  reg        request;
  reg        request_write;
  reg [15:0] request_addr;
  reg  [7:2] request_data;

  always @(posedge clk) begin
    if (local_reset) begin
      request <= 1'b0;
    end else begin
      request <= creg_start & creg_sel_stats;
    end
  end

  always @(posedge clk) begin
    request_write <= creg_write;
    request_addr <= creg_addr;
    request_data <= creg_wdata[7:2];
  end

  // Access decode
  wire        access = request;
  wire        read = access & ~request_write;
  wire        write = access & request_write;
  wire [11:0] offset = request_addr[11:0];
  wire        in_global = request_addr[15:12] == 4'd0;
  wire  [1:0] in_dir;

  assign in_dir[0] = request_addr[15:12] == 4'd1;
  assign in_dir[1] = request_addr[15:12] == 4'd2;

  wire       counter_word = offset[11:4] == 8'h06;
  wire       counter_low = counter_word & ~offset[0];
  wire       counter_high = counter_word & offset[0];
  wire [2:0] counter_index = offset[3:1];

  // Writes act a cycle later from registered decodes, because a clear drives every counter flop
  reg [1:0] stat_clear;
  reg       global_clear;
  reg       mask_write;

  always @(posedge clk) begin
    if (local_reset) begin
      stat_clear <= 2'd0;
      global_clear <= 1'b0;
      mask_write <= 1'b0;
    end else begin
      stat_clear <= in_dir & {2{write & (offset == 12'h07F)}};
      global_clear <= write & in_global & (offset == 12'h003);
      mask_write <= write & in_global & (offset == 12'h004);
    end
  end

  // Event mask, bits 0 and 1 are not stored
  reg [7:2] mask_bits;

  always @(posedge clk) begin
    if (local_reset) begin
      mask_bits <= 6'b111111;
    end else if (mask_write) begin
      mask_bits <= request_data;
    end
  end

  assign evt_mask = {mask_bits, 2'b00};

  // Increments, registered beside the counters. They have no reset because every source is
  // reset, which keeps the reset tree off their short input paths.
  reg [6:0] bump [0:1];
  reg [1:0] link_bump [0:1];
  reg [3:0] dropped_bump;

  genvar d;
  genvar c;

  generate
    for (d = 0; d < 2; d = d + 1) begin : g_bump
      always @(posedge clk) begin
        bump[d][0] <= st_valid[d];
        bump[d][1] <= st_valid[d] & ~st_raw[d] & ~st_good[d];
        bump[d][2] <= m_original[d];
        bump[d][3] <= m_matched[d];
        bump[d][4] <= m_mismatch[d];
        bump[d][5] <= m_stored[d];
        bump[d][6] <= m_outside[d];
        link_bump[d] <= {1'b0, skew_error[d]} + {1'b0, missing_marker[d]} + {1'b0, overrun[d]};
      end
    end
  endgenerate

  always @(posedge clk) begin
    dropped_bump <= evt_dropped;
  end

  // Direction counters in register order
  wire [31:0] count_low [0:15];
  wire [15:0] count_high [0:15];
  wire [15:0] count_carry;

  generate
    for (d = 0; d < 2; d = d + 1) begin : g_dir
      for (c = 0; c < 8; c = c + 1) begin : g_counter
        reg  [31:0] low;
        reg  [15:0] high;
        reg         carry;
        wire  [1:0] amount;

        if (c == 7) begin : g_link
          assign amount = link_bump[d];
        end else begin : g_event
          assign amount = {1'b0, bump[d][c]};
        end

        // An increment in the cycle of a clear is lost
        always @(posedge clk) begin
          if (local_reset | stat_clear[d]) begin
            low <= 32'd0;
            high <= 16'd0;
            carry <= 1'b0;
          end else begin
            {carry, low} <= {1'b0, low} + {31'd0, amount};
            high <= high + {15'd0, carry};
          end
        end

        assign count_low[8 * d + c] = low;
        assign count_high[8 * d + c] = high;
        assign count_carry[8 * d + c] = carry;
      end
    end
  endgenerate

  // EVT_DROPPED
  reg [31:0] dropped_low;
  reg [15:0] dropped_high;
  reg        dropped_carry;

  always @(posedge clk) begin
    if (local_reset | global_clear) begin
      dropped_low <= 32'd0;
      dropped_high <= 16'd0;
      dropped_carry <= 1'b0;
    end else begin
      {dropped_carry, dropped_low} <= {1'b0, dropped_low} + {29'd0, dropped_bump};
      dropped_high <= dropped_high + {15'd0, dropped_carry};
    end
  end

  // Read decode, registered so that the counter mux starts from local flops
  reg       access_q;
  reg       read_q;
  reg [3:0] read_index;
  reg       read_dir_low;
  reg       read_high;
  reg       read_dropped_low;
  reg       read_id;
  reg       read_params;
  reg       read_mask;

  always @(posedge clk) begin
    if (local_reset) begin
      access_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      access_q <= access;
      read_q <= read;
    end
  end

  always @(posedge clk) begin
    if (access) begin
      read_index <= {in_dir[1], counter_index};
      read_dir_low <= (|in_dir) & counter_low;
      read_high <= ((|in_dir) & counter_high) | (in_global & (offset == 12'h011));
      read_dropped_low <= in_global & (offset == 12'h010);
      read_id <= in_global & (offset == 12'h000);
      read_params <= in_global & (offset == 12'h001);
      read_mask <= in_global & (offset == 12'h004);
    end
  end

  // Counter read selection
  wire [31:0] dir_low_part = count_low[read_index];
  wire [15:0] dir_high_part = count_high[read_index];
  wire        dir_carry = count_carry[read_index];

  // Holding register for the upper part and its pending carry
  reg [15:0] high_hold;
  reg        hold_carry;

  always @(posedge clk) begin
    if (local_reset) begin
      high_hold <= 16'd0;
      hold_carry <= 1'b0;
    end else if (read_q & read_dir_low) begin
      high_hold <= dir_high_part;
      hold_carry <= dir_carry;
    end else if (read_q & read_dropped_low) begin
      high_hold <= dropped_high;
      hold_carry <= dropped_carry;
    end
  end

  wire [15:0] high_word = high_hold + {15'd0, hold_carry};

  // ID register
  // The low byte is the revision, set in metal (flm_revision).
  wire [7:0] revision;

  flm_revision #(
    .VALUE(8'h04)
  ) u_revision (
    .revision(revision)
  );

  // Read data, from exclusive selects
  wire [31:0] read_value = ({32{read_dir_low}} & dir_low_part)
                         | ({32{read_high}} & {16'd0, high_word})
                         | ({32{read_dropped_low}} & dropped_low)
                         | ({32{read_id}} & {ID_NAME, revision})
                         | ({32{read_params}} & {28'd0, ENTRIES_FIELD})
                         | ({32{read_mask}} & {24'd0, evt_mask});

  always @(posedge clk) begin
    if (local_reset) begin
      stats_creg_ack <= 1'b0;
    end else begin
      stats_creg_ack <= access_q;
    end
  end

  always @(posedge clk) begin
    if (read_q) begin
      stats_creg_rdata <= read_value;
    end else begin
      stats_creg_rdata <= 32'd0;
    end
  end

endmodule
