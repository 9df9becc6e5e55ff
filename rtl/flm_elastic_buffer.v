// Elastic buffer of one PHY module, 64 words of 256 bits in four two-clock register files.
// The front end writes on the rx clock and the deskew reads on the core clock. Pointers cross as Gray
// codes through two-flop synchronizers and are converted back to binary on the far side. The marker
// address crosses as held data, captured in the core when the synchronized marker toggle changes.
module flm_elastic_buffer (
  input            test_enable,
  input            rx_clk,
  input            rx_rst,
  input            wr_en,
  input  [5:0]     wr_addr,
  input  [255:0]   wr_data,
  input  [6:0]     wr_gray,
  input  [6:0]     mark_addr,
  input            mark_toggle,
  input            mark_seen,
  input            overwrite,
  output reg [6:0] rptr_sync,
  input            core_clk,
  input            core_rst,
  input            rx_hold,
  input            rd_en,
  input  [6:0]     rptr,
  output [255:0]   rd_data,
  output [6:0]     wptr_sync,
  output reg       mark_new,
  output reg [6:0] mark_addr_core,
  output           mark_held,
  output           mark_event,
  output           overwrite_sync
);

  function [6:0] gray_to_binary;
    input [6:0] gray;
    integer i;
    begin
      for (i = 0; i < 7; i = i + 1)
        gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  // Macro clocks, running only in cycles with a write or a read
  wire write_clk;
  wire read_clk;

  flm_clock_gate u_write_gate (
    .clk        (rx_clk),
    .enable     (wr_en),
    .test_enable(test_enable),
    .gclk       (write_clk)
  );

  flm_clock_gate u_read_gate (
    .clk        (core_clk),
    .enable     (rd_en),
    .test_enable(test_enable),
    .gclk       (read_clk)
  );

  // Storage
  flm_regfile_64x64 u_regfile0 (
    .wclk (write_clk),
    .wen  (wr_en),
    .waddr(wr_addr),
    .wdata(wr_data[63:0]),
    .rclk (read_clk),
    .ren  (rd_en),
    .raddr(rptr[5:0]),
    .rdata(rd_data[63:0])
  );

  flm_regfile_64x64 u_regfile1 (
    .wclk (write_clk),
    .wen  (wr_en),
    .waddr(wr_addr),
    .wdata(wr_data[127:64]),
    .rclk (read_clk),
    .ren  (rd_en),
    .raddr(rptr[5:0]),
    .rdata(rd_data[127:64])
  );

  flm_regfile_64x64 u_regfile2 (
    .wclk (write_clk),
    .wen  (wr_en),
    .waddr(wr_addr),
    .wdata(wr_data[191:128]),
    .rclk (read_clk),
    .ren  (rd_en),
    .raddr(rptr[5:0]),
    .rdata(rd_data[191:128])
  );

  flm_regfile_64x64 u_regfile3 (
    .wclk (write_clk),
    .wen  (wr_en),
    .waddr(wr_addr),
    .wdata(wr_data[255:192]),
    .rclk (read_clk),
    .ren  (rd_en),
    .raddr(rptr[5:0]),
    .rdata(rd_data[255:192])
  );

  // Write pointer into the core
  wire sync_rst = core_rst || rx_hold;
  wire [6:0] wptr_gray;

  flm_sync #(.WIDTH(7)) u_wptr_sync (
    .clk(core_clk),
    .rst(sync_rst),
    .d  (wr_gray),
    .q  (wptr_gray)
  );

  assign wptr_sync = gray_to_binary(wptr_gray);

  // Read pointer into the rx domain
  reg [6:0] rd_gray;
  wire [6:0] rptr_gray;

  always @(posedge core_clk) begin
    if (core_rst)
      rd_gray <= 7'd0;
    else
      rd_gray <= rptr ^ (rptr >> 1);
  end

  flm_sync #(.WIDTH(7)) u_rptr_sync (
    .clk(rx_clk),
    .rst(rx_rst),
    .d  (rd_gray),
    .q  (rptr_gray)
  );

  always @(posedge rx_clk) begin
    if (rx_rst)
      rptr_sync <= 7'd0;
    else
      rptr_sync <= gray_to_binary(rptr_gray);
  end

  // Marker record into the core
  wire [1:0] mark_state;
  reg [1:0] settle_count;
  reg toggle_seen;
  wire settled = settle_count == 2'd3;
  wire toggle_change = mark_state[0] ^ toggle_seen;

  // The marker state keeps running through a core reset, so that the deskew learns of every
  // marker that arrives while the core is held
  flm_sync #(.WIDTH(2)) u_mark_sync (
    .clk(core_clk),
    .rst(rx_hold),
    .d  ({mark_seen, mark_toggle}),
    .q  (mark_state)
  );

  assign mark_held = mark_state[1];

  reg toggle_last;

  always @(posedge core_clk) begin
    if (rx_hold)
      toggle_last <= 1'b0;
    else
      toggle_last <= mark_state[0];
  end

  assign mark_event = mark_state[0] ^ toggle_last;

  always @(posedge core_clk) begin
    if (sync_rst) begin
      settle_count <= 2'd0;
      toggle_seen <= 1'b0;
      mark_new <= 1'b0;
    end else begin
      if (!settled)
        settle_count <= settle_count + 2'd1;
      toggle_seen <= mark_state[0];
      mark_new <= settled && toggle_change;
    end
  end

  // After a reset the toggle gives no edge for a marker that is already held, so we take the address
  // while settling. A marker that lands during that sample shows as a toggle change two cycles later
  // and loads the address again.
  always @(posedge core_clk) begin
    if (!settled || toggle_change)
      mark_addr_core <= mark_addr;
  end

  // Overwrite level into the core
  flm_sync #(.WIDTH(1)) u_overwrite_sync (
    .clk(core_clk),
    .rst(sync_rst),
    .d  (overwrite),
    .q  (overwrite_sync)
  );

endmodule
