// Reference model and properties for the 48-bit counters of flm_stats. Each of the 16 direction
// counters and EVT_DROPPED is modelled as a plain wrapping counter, fed from the unit's inputs and
// cleared by the register writes, and the holding register as the upper bits at the last low-word
// read. The proof starts from any state, so for the first four cycles the model takes the design's
// counters and holding register, until its own request and increment registers have filled.
module stats_counters_props (
  input        clk,
  input        rst,
  input        creg_start,
  input        creg_write,
  input [15:0] creg_addr,
  input [31:0] creg_wdata,
  input        creg_sel_stats,
  input  [1:0] st_valid,
  input  [1:0] st_raw,
  input  [1:0] st_good,
  input  [1:0] m_original,
  input  [1:0] m_matched,
  input  [1:0] m_mismatch,
  input  [1:0] m_stored,
  input  [1:0] m_outside,
  input  [1:0] skew_error,
  input  [1:0] missing_marker,
  input  [1:0] overrun,
  input  [3:0] evt_dropped
);

  localparam COUNTERS = 17;
  localparam DROPPED = 16;
  localparam [47:0] TOP = 48'hFFFF_FFFF_FFFF;

  wire        stats_creg_ack;
  wire [31:0] stats_creg_rdata;
  wire  [7:0] evt_mask;

  flm_stats dut (
    .clk              (clk),
    .rst              (rst),
    .creg_start       (creg_start),
    .creg_write       (creg_write),
    .creg_addr        (creg_addr),
    .creg_wdata       (creg_wdata),
    .creg_sel_stats   (creg_sel_stats),
    .stats_creg_ack   (stats_creg_ack),
    .stats_creg_rdata (stats_creg_rdata),
    .st_valid         (st_valid),
    .st_raw           (st_raw),
    .st_good          (st_good),
    .m_original       (m_original),
    .m_matched        (m_matched),
    .m_mismatch       (m_mismatch),
    .m_stored         (m_stored),
    .m_outside        (m_outside),
    .skew_error       (skew_error),
    .missing_marker   (missing_marker),
    .overrun          (overrun),
    .evt_dropped      (evt_dropped),
    .evt_mask         (evt_mask)
  );

  // Checked window
  reg [2:0] steps = 3'd0;

  always @(posedge clk) begin
    if (steps != 3'd4) begin
      steps <= steps + 3'd1;
    end
  end

  wire checked = steps == 3'd4;

  // Unit reset and register requests
  reg        reset_q;
  reg        request;
  reg        request_write;
  reg [15:0] request_addr;

  always @(posedge clk) begin
    reset_q <= rst;
    request <= ~reset_q & creg_start & creg_sel_stats;
    request_write <= creg_write;
    request_addr <= creg_addr;
  end

  reg  [1:0] stat_clear;
  reg        global_clear;
  reg        answering;
  reg        reading;
  reg [15:0] read_addr;

  always @(posedge clk) begin
    stat_clear[0] <= ~reset_q & request & request_write & (request_addr == 16'h107F);
    stat_clear[1] <= ~reset_q & request & request_write & (request_addr == 16'h207F);
    global_clear <= ~reset_q & request & request_write & (request_addr == 16'h0003);
    answering <= ~reset_q & request;
    reading <= ~reset_q & request & ~request_write;
    read_addr <= request_addr;
  end

  // Increments in register order
  reg [COUNTERS-1:0][3:0] increment;

  genvar d;
  genvar k;

  generate
    for (d = 0; d < 2; d = d + 1) begin : g_increment
      always @(posedge clk) begin
        increment[8 * d + 0] <= {3'd0, st_valid[d]};
        increment[8 * d + 1] <= {3'd0, st_valid[d] & ~st_raw[d] & ~st_good[d]};
        increment[8 * d + 2] <= {3'd0, m_original[d]};
        increment[8 * d + 3] <= {3'd0, m_matched[d]};
        increment[8 * d + 4] <= {3'd0, m_mismatch[d]};
        increment[8 * d + 5] <= {3'd0, m_stored[d]};
        increment[8 * d + 6] <= {3'd0, m_outside[d]};
        increment[8 * d + 7] <= {3'd0, skew_error[d]} + {3'd0, missing_marker[d]} + {3'd0, overrun[d]};
      end
    end
  endgenerate

  always @(posedge clk) begin
    increment[DROPPED] <= evt_dropped;
  end

  // Counters
  wire [COUNTERS-1:0]       low_read;
  wire [COUNTERS-1:0]       high_read;
  wire [COUNTERS-1:0]       pending_carry;
  wire [COUNTERS-1:0][47:0] model_value;

  generate
    for (k = 0; k < COUNTERS; k = k + 1) begin : g_counter
      wire [31:0] low;
      wire [15:0] high;
      wire        carry;
      wire        clear;

      if (k == DROPPED) begin : g_dropped
        assign low = dut.dropped_low;
        assign high = dut.dropped_high;
        assign carry = dut.dropped_carry;
        assign clear = reset_q | global_clear;
        assign low_read[k] = reading & (read_addr == 16'h0010);
        assign high_read[k] = reading & (read_addr == 16'h0011);
      end else begin : g_direction
        localparam [15:0] LOW_ADDR = 16'h1000 * (k / 8 + 1) + 16'h0060 + 16'd2 * (k % 8);

        assign low = dut.g_dir[k / 8].g_counter[k % 8].low;
        assign high = dut.g_dir[k / 8].g_counter[k % 8].high;
        assign carry = dut.g_dir[k / 8].g_counter[k % 8].carry;
        assign clear = reset_q | stat_clear[k / 8];
        assign low_read[k] = reading & (read_addr == LOW_ADDR);
        assign high_read[k] = reading & (read_addr == LOW_ADDR + 16'd1);
      end

      // The pending carry belongs to bit 32 of the count.
      wire [47:0] design_value = {high, low} + {15'd0, carry, 32'd0};

      reg [47:0] count;

      assign model_value[k] = checked ? count : design_value;
      assign pending_carry[k] = carry;

      always @(posedge clk) begin
        if (clear) begin
          count <= 48'd0;
        end else begin
          count <= model_value[k] + {44'd0, increment[k]};
        end
      end

      // Count and carry
      always @(posedge clk) begin
        if (checked) begin
          assert (design_value == count);
        end
      end

      // Clears
      reg cleared;

      always @(posedge clk) begin
        cleared <= clear;
      end

      always @(posedge clk) begin
        if (checked & cleared) begin
          assert ((low == 32'd0) & (high == 16'd0) & ~carry);
        end
      end

      // Top of the range
      reg       at_top;
      reg [3:0] last_increment;

      always @(posedge clk) begin
        at_top <= ~clear & (design_value == TOP);
        last_increment <= increment[k];
      end

      always @(posedge clk) begin
        if (checked & at_top) begin
          assert (design_value == {44'd0, last_increment} - 48'd1);
        end
      end

      // Reachability
      reg carry_q;
      reg carry_taken;

      always @(posedge clk) begin
        carry_q <= carry;
        carry_taken <= checked & carry & ~carry_q & ~clear;
      end

      always @(posedge clk) begin
        if (checked) begin
          cover (carry_taken);
          cover (at_top & (last_increment != 4'd0));
        end
      end
    end
  endgenerate

  // Holding register
  reg  [15:0] hold;
  wire [15:0] design_hold = dut.high_hold + {15'd0, dut.hold_carry};
  wire [15:0] model_hold = checked ? hold : design_hold;
  wire        any_low_read = |low_read;
  wire        any_high_read = |high_read;
  reg  [47:0] read_value;
  integer     i;

  always @* begin
    read_value = 48'd0;
    for (i = 0; i < COUNTERS; i = i + 1) begin
      if (low_read[i]) begin
        read_value = read_value | model_value[i];
      end
    end
  end

  always @(posedge clk) begin
    if (reset_q) begin
      hold <= 16'd0;
    end else if (any_low_read) begin
      hold <= read_value[47:32];
    end else begin
      hold <= model_hold;
    end
  end

  always @(posedge clk) begin
    if (checked) begin
      assert (design_hold == hold);
    end
  end

  // Answers at the port
  reg        acknowledge;
  reg        low_answer;
  reg        high_answer;
  reg [31:0] answer;

  always @(posedge clk) begin
    acknowledge <= ~reset_q & answering;
    low_answer <= any_low_read;
    high_answer <= any_high_read;
    answer <= any_low_read ? read_value[31:0] : {16'd0, model_hold};
  end

  always @(posedge clk) begin
    if (checked) begin
      assert (stats_creg_ack == acknowledge);
      if (low_answer | high_answer) begin
        assert (stats_creg_rdata == answer);
      end
    end
  end

  // High-word reads after a low-word read with the carry pending
  reg hold_pending;
  reg hold_dropped;

  always @(posedge clk) begin
    if (~checked | reset_q) begin
      hold_pending <= 1'b0;
      hold_dropped <= 1'b0;
    end else if (any_low_read) begin
      hold_pending <= |(low_read & pending_carry);
      hold_dropped <= low_read[DROPPED];
    end
  end

  always @(posedge clk) begin
    if (checked) begin
      cover (high_answer & hold_pending & ~hold_dropped);
      cover (high_answer & hold_pending & hold_dropped);
    end
  end

  // Cleared counter read back
  // The cover takes REPLAYS_MATCHED of direction 0 as the example.
  reg [1:0] zero_state;

  always @(posedge clk) begin
    if (~checked | reset_q) begin
      zero_state <= 2'd0;
    end else if ((zero_state == 2'd0) & stat_clear[0] & (g_counter[3].design_value != 48'd0)) begin
      zero_state <= 2'd1;
    end else if ((zero_state == 2'd1) & low_read[3] & (read_value == 48'd0)) begin
      zero_state <= 2'd2;
    end else if ((zero_state == 2'd2) & high_read[3]) begin
      zero_state <= 2'd3;
    end
  end

  always @(posedge clk) begin
    if (checked) begin
      cover ((zero_state == 2'd3) & high_answer & (stats_creg_rdata == 32'd0));
    end
  end

endmodule
