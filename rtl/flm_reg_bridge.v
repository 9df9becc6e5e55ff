// Core side of the register crossing. Once the synchronized request level is seen, the held
// address and data are sampled, decoded to one owner and driven on the core register bus until
// the owner acknowledges (an unmapped address is acknowledged here with 0). The read data is then
// held and the acknowledge level raised towards cfg_clk until the request level falls.
module flm_reg_bridge #(
  parameter MATCH_ENTRIES = 8
) (
  input             clk,
  input             rst,

  input             cross_req,
  input             cross_write,
  input      [15:0] cross_addr,
  input      [31:0] cross_wdata,
  output reg        cross_ack,
  output reg [31:0] cross_rdata,

  output reg        creg_start,
  output reg        creg_valid,
  output reg        creg_write,
  output reg [15:0] creg_addr,
  output reg [31:0] creg_wdata,
  output reg        creg_sel_stats,
  output reg  [1:0] creg_sel_format,
  output reg  [1:0] creg_sel_capture,
  output reg  [1:0] creg_sel_trigger,
  output reg  [1:0] creg_sel_mirror,
  output reg  [1:0] creg_sel_deskew,
  output reg  [1:0] creg_dir_access,

  input             stats_creg_ack,
  input      [31:0] stats_creg_rdata,
  input       [1:0] format_creg_ack,
  input      [63:0] format_creg_rdata,
  input       [1:0] capture_creg_ack,
  input      [63:0] capture_creg_rdata,
  input       [1:0] trigger_creg_ack,
  input      [63:0] trigger_creg_rdata,
  input       [1:0] mirror_creg_ack,
  input      [63:0] mirror_creg_rdata,
  input       [1:0] deskew_creg_ack,
  input      [63:0] deskew_creg_rdata
);

  localparam [1:0] IDLE   = 2'd0;
  localparam [1:0] DECODE = 2'd1;
  localparam [1:0] ACCESS = 2'd2;
  localparam [1:0] HOLD   = 2'd3;

  reg  [1:0] phase;
  reg  [5:0] settle;
  reg        abandoned;
  reg        unmapped;
  wire       request;

  flm_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (cross_req),
    .q   (request)
  );

  // Address decode
  wire [11:0] offset = creg_addr[11:0];
  wire  [7:0] match_offset = offset[11:4] - 8'h10;
  wire        in_global = creg_addr[15:12] == 4'd0;
  wire  [1:0] in_dir;

  assign in_dir[0] = creg_addr[15:12] == 4'd1;
  assign in_dir[1] = creg_addr[15:12] == 4'd2;

  wire global_stats = (offset == 12'h000) | (offset == 12'h001) | (offset == 12'h003) | (offset == 12'h004) | (offset == 12'h010) | (offset == 12'h011);
  wire dir_format = offset == 12'h000;
  wire dir_capture = (offset[11:2] == 10'h004) | (offset[11:4] == 8'h02);
  wire match_words = (offset[11:8] != 4'd0) & (match_offset[7:1] < MATCH_ENTRIES) & ~match_offset[0];
  wire dir_trigger = (offset == 12'h030) | (offset == 12'h031) | (offset == 12'h032) | match_words;
  wire dir_mirror = offset == 12'h040;
  wire dir_deskew = offset == 12'h050;
  wire dir_stats = (offset[11:4] == 8'h06) | (offset == 12'h07F);

  wire [1:0] next_format = in_dir & {2{dir_format}};
  wire [1:0] next_capture = in_dir & {2{dir_capture}};
  wire [1:0] next_trigger = in_dir & {2{dir_trigger}};
  wire [1:0] next_mirror = in_dir & {2{dir_mirror}};
  wire [1:0] next_deskew = in_dir & {2{dir_deskew}};
  wire       next_stats = (in_global & global_stats) | (|(in_dir & {2{dir_stats}}));
  wire [1:0] next_dir_access = next_format | next_capture | next_trigger | next_mirror | next_deskew | (in_dir & {2{dir_stats}});
  wire       next_unmapped = ~next_stats & ~(|next_dir_access);

  // Owner answers
  wire owner_ack = stats_creg_ack | (|format_creg_ack) | (|capture_creg_ack) | (|trigger_creg_ack) | (|mirror_creg_ack) | (|deskew_creg_ack);

  wire [63:0] dir_rdata = format_creg_rdata | capture_creg_rdata | trigger_creg_rdata | mirror_creg_rdata | deskew_creg_rdata;
  wire [31:0] owner_rdata = stats_creg_rdata | dir_rdata[31:0] | dir_rdata[63:32];

  wire done = (phase == ACCESS) & (owner_ack | unmapped);

  // A core reset can cut short an acknowledge that the cfg side has already started to take.
  // Such a request is dropped within two cfg_clk edges and two core cycles (about 21 ns), so
  // after reset we wait 63 cycles (39.4 ns at 625 ps) before serving, and cross_rdata is never
  // reloaded while the cfg side samples it.
  always @(posedge clk) begin
    if (rst) begin
      settle <= 6'd63;
    end else if (settle != 6'd0) begin
      settle <= settle - 6'd1;
    end
  end

  // Request sequence
  always @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      abandoned <= 1'b0;
      unmapped <= 1'b0;
      cross_ack <= 1'b0;
      creg_start <= 1'b0;
      creg_valid <= 1'b0;
      creg_sel_stats <= 1'b0;
      creg_sel_format <= 2'd0;
      creg_sel_capture <= 2'd0;
      creg_sel_trigger <= 2'd0;
      creg_sel_mirror <= 2'd0;
      creg_sel_deskew <= 2'd0;
      creg_dir_access <= 2'd0;
    end else begin
      creg_start <= phase == DECODE;

      case (phase)
        IDLE: begin
          if (request & (settle == 6'd0)) begin
            phase <= DECODE;
          end
        end

        DECODE: begin
          phase <= ACCESS;
          abandoned <= ~request;
          unmapped <= next_unmapped;
          creg_valid <= 1'b1;
          creg_sel_stats <= next_stats;
          creg_sel_format <= next_format;
          creg_sel_capture <= next_capture;
          creg_sel_trigger <= next_trigger;
          creg_sel_mirror <= next_mirror;
          creg_sel_deskew <= next_deskew;
          creg_dir_access <= next_dir_access;
        end

        ACCESS: begin
          if (~request) begin
            abandoned <= 1'b1;
          end

          // A request that fell during the access was abandoned by a cfg reset, so its result is dropped
          if (done) begin
            unmapped <= 1'b0;
            creg_valid <= 1'b0;
            creg_sel_stats <= 1'b0;
            creg_sel_format <= 2'd0;
            creg_sel_capture <= 2'd0;
            creg_sel_trigger <= 2'd0;
            creg_sel_mirror <= 2'd0;
            creg_sel_deskew <= 2'd0;
            creg_dir_access <= 2'd0;
            if (abandoned | ~request) begin
              phase <= IDLE;
            end else begin
              phase <= HOLD;
              cross_ack <= 1'b1;
            end
          end
        end

        default: begin
          if (~request) begin
            phase <= IDLE;
            cross_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Qualified crossing: the held request fields are sampled once the synchronized level is seen
  always @(posedge clk) begin
    if ((phase == IDLE) & request & (settle == 6'd0)) begin
      creg_write <= cross_write;
      creg_addr <= cross_addr;
      creg_wdata <= cross_wdata;
    end
  end

  always @(posedge clk) begin
    if (done) begin
      cross_rdata <= creg_write ? 32'd0 : owner_rdata;
    end
  end

endmodule
