// Capture of the last 64 flits into four macros, with pre- and post-trigger control.
// Every beat of a captured flit is written at cycle 1 to entry {flit index, beat}. The
// trigger fire arrives three cycles after the flit's last beat, when the next flit may
// already be written, so the index of the last completed flit is held for it. Register
// reads of the data take the macros in a cycle without a capture write, and the word is
// selected over two cycles after the macro output.
module flm_capture (
  input              clk,
  input              rst,
  input              core_clk,
  input              unit_enable,
  input              test_enable,

  input              beat_valid,
  input      [511:0] beat_data,
  input        [1:0] beat_index,
  input              beat_last,

  input              trig_fire,

  input              creg_start,
  input              creg_sel,
  input              creg_write,
  input       [11:0] creg_addr,
  input        [7:0] creg_wdata,
  output reg         creg_ack,
  output reg  [31:0] creg_rdata
);

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_RUNNING = 2'd1;
  localparam [1:0] STATE_POST = 2'd2;
  localparam [1:0] STATE_DONE = 2'd3;

  // Register decode
  wire access = creg_start & creg_sel;
  wire control_write = access & creg_write & (creg_addr == 12'h010);
  wire post_write = access & creg_write & (creg_addr == 12'h011);
  wire address_write = access & creg_write & (creg_addr == 12'h013);
  wire data_read = access & ~creg_write & (creg_addr[11:4] == 8'h02);

  // Capture state
  reg [1:0] state;
  reg [5:0] write_flit;
  reg       wrapped;
  reg [5:0] trigger_flit;
  reg       trigger_taken;
  reg [5:0] post_flits;
  reg [5:0] remaining;
  reg       in_flit;
  reg [5:0] completed_flit;
  reg       completed_valid;
  reg [7:0] read_address;

  wire first_beat = beat_valid & (beat_index == 2'd0);
  wire may_start = (state == STATE_RUNNING) | ((state == STATE_POST) & (remaining != 6'd0));
  wire start_flit = first_beat & may_start;
  wire write_beat = start_flit | (beat_valid & in_flit & (beat_index != 2'd0));
  wire end_flit = beat_valid & beat_last & in_flit;
  wire take_trigger = trig_fire & (state == STATE_RUNNING) & completed_valid;
  wire started_after = in_flit | start_flit;

  always @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      write_flit <= 6'd0;
      wrapped <= 1'b0;
      trigger_flit <= 6'd0;
      trigger_taken <= 1'b0;
      post_flits <= 6'd32;
      remaining <= 6'd0;
      in_flit <= 1'b0;
      completed_flit <= 6'd0;
      completed_valid <= 1'b0;
      read_address <= 8'd0;
    end else if (control_write) begin
      // A flit in progress is dropped, so the entries never hold a partial flit of a new run
      state <= creg_wdata[0] ? STATE_RUNNING : STATE_IDLE;
      in_flit <= 1'b0;
      completed_valid <= 1'b0;
      if (creg_wdata[0]) begin
        write_flit <= 6'd0;
        wrapped <= 1'b0;
        trigger_flit <= 6'd0;
        trigger_taken <= 1'b0;
      end
    end else begin
      if (post_write)
        post_flits <= creg_wdata[5:0];
      if (address_write)
        read_address <= creg_wdata;

      if (start_flit)
        in_flit <= 1'b1;
      else if (end_flit)
        in_flit <= 1'b0;

      if (end_flit) begin
        write_flit <= write_flit + 6'd1;
        if (write_flit == 6'd63)
          wrapped <= 1'b1;
        completed_flit <= write_flit;
        completed_valid <= 1'b1;
      end else if (beat_valid & beat_last) begin
        completed_valid <= 1'b0;
      end

      // A flit already started counts as the first of the post-trigger flits
      if (take_trigger) begin
        state <= STATE_POST;
        trigger_flit <= completed_flit;
        trigger_taken <= 1'b1;
        if (started_after & (post_flits != 6'd0))
          remaining <= post_flits - 6'd1;
        else
          remaining <= post_flits;
      end else if (state == STATE_POST) begin
        if (start_flit)
          remaining <= remaining - 6'd1;
        if ((remaining == 6'd0) & ~in_flit)
          state <= STATE_DONE;
      end
    end
  end

  // Macro port, capture writes first
  reg         read_pending;
  reg         read_1;
  reg         read_2;
  reg         read_3;
  reg         memory_enable;
  reg         memory_write;
  reg   [7:0] memory_address;
  reg [511:0] memory_wdata;

  wire issue_read = read_pending & ~write_beat;

  always @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      read_3 <= 1'b0;
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      if (data_read)
        read_pending <= 1'b1;
      else if (issue_read)
        read_pending <= 1'b0;
      read_1 <= issue_read;
      read_2 <= read_1;
      read_3 <= read_2;
      memory_enable <= write_beat | issue_read;
      memory_write <= write_beat;
    end
  end

  always @(posedge clk) begin
    memory_wdata <= beat_data;
    memory_address <= write_beat ? {write_flit, beat_index} : read_address;
  end

  wire [511:0] memory_rdata;
  wire         memory_clk;

  // The macros' clock runs only in cycles with a write or a register read. Its gate takes
  // the core clock beside the unit's root gate, qualified by that gate's enable.
  flm_clock_gate u_memory_gate (
    .clk        (core_clk),
    .enable     (unit_enable & memory_enable),
    .test_enable(test_enable),
    .gclk       (memory_clk)
  );

  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : g_column
      flm_sram_256x128 u_sram (
        .clk  (memory_clk),
        .ce   (memory_enable),
        .we   (memory_write),
        .addr (memory_address),
        .wdata(memory_wdata[128*column +: 128]),
        .rdata(memory_rdata[128*column +: 128])
      );
    end
  endgenerate

  // Word within each column, registered beside the macros. The select is one-hot over all
  // sixteen words and kept per column, so each select drives only its own column and the
  // columns not addressed give 0.
  reg  [15:0] word_select;
  reg [127:0] column_next;
  reg [127:0] column_word;
  reg  [31:0] selected_word;

  integer column_index;
  integer word_index;

  always @(posedge clk) begin
    if (data_read)
      for (word_index = 0; word_index < 16; word_index = word_index + 1)
        word_select[word_index] <= creg_addr[3:0] == word_index[3:0];
  end

  always @(*) begin
    column_next = 128'd0;
    for (column_index = 0; column_index < 4; column_index = column_index + 1)
      for (word_index = 0; word_index < 4; word_index = word_index + 1)
        column_next[32*column_index +: 32] = column_next[32*column_index +: 32] | ({32{word_select[4*column_index + word_index]}} & memory_rdata[128*column_index + 32*word_index +: 32]);
  end

  always @(posedge clk) begin
    column_word <= column_next;
  end

  always @(*) begin
    selected_word = 32'd0;
    for (column_index = 0; column_index < 4; column_index = column_index + 1)
      selected_word = selected_word | column_word[32*column_index +: 32];
  end

  // Register reads
  reg [31:0] read_data;

  always @(*) begin
    case (creg_addr)
      12'h010: read_data = {31'd0, (state == STATE_RUNNING) | (state == STATE_POST)};
      12'h011: read_data = {26'd0, post_flits};
      12'h012: read_data = {6'd0, trigger_taken, wrapped, 2'd0, write_flit, 2'd0, trigger_flit, 6'd0, state};
      12'h013: read_data = {24'd0, read_address};
      default: read_data = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      creg_ack <= 1'b0;
      creg_rdata <= 32'd0;
    end else if (read_3) begin
      creg_ack <= 1'b1;
      creg_rdata <= selected_word;
    end else begin
      creg_ack <= access & ~data_read;
      creg_rdata <= (access & ~creg_write) ? read_data : 32'd0;
    end
  end

endmodule
