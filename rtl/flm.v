// Mollymawk-FLM: passive monitor for both directions of a x32 UCIe die-to-die link.
// Four receive front ends write elastic buffers, each direction deskews its two
// modules into 512-bit core beats, and the core checks, mirrors, matches and
// captures every flit. Events leave on evt_*, registers are read on reg_*.
module flm #(
  parameter MATCH_ENTRIES = 8
) (
  input          core_clk,
  input          core_rst_n,
  input          cfg_clk,
  input          cfg_rst_n,

  input          rx_clk0,
  input          rx_rst_n0,
  input  [255:0] phy0_data,
  input          phy0_valid,
  input          phy0_sof,

  input          rx_clk1,
  input          rx_rst_n1,
  input  [255:0] phy1_data,
  input          phy1_valid,
  input          phy1_sof,

  input          rx_clk2,
  input          rx_rst_n2,
  input  [255:0] phy2_data,
  input          phy2_valid,
  input          phy2_sof,

  input          rx_clk3,
  input          rx_rst_n3,
  input  [255:0] phy3_data,
  input          phy3_valid,
  input          phy3_sof,

  output [63:0]  evt_data,
  output         evt_valid,
  input          evt_ready,

  input          reg_req,
  input          reg_write,
  input  [15:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output [31:0]  reg_rdata,
  output         reg_ack,

  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // Module-indexed views of the PHY ports
  wire [3:0]   rx_clk_pin   = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  wire [3:0]   rx_rst_n_pin = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  wire [1023:0] phy_data    = {phy3_data, phy2_data, phy1_data, phy0_data};
  wire [3:0]   phy_valid    = {phy3_valid, phy2_valid, phy1_valid, phy0_valid};
  wire [3:0]   phy_sof      = {phy3_sof, phy2_sof, phy1_sof, phy0_sof};

  // Chains are stitched after placement
  assign scan_out = 16'b0;

  // Clocks and resets
  wire       core_rst;
  wire       cfg_clk_int;
  wire       cfg_rst;
  wire [3:0] rx_clk_int;
  wire [3:0] rx_rst;
  wire [3:0] rx_hold;

  flm_reset_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_out  (core_rst)
  );

  flm_clock_mux u_cfg_clk_mux (
    .clk0   (cfg_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(cfg_clk_int)
  );

  flm_reset_sync u_cfg_rst_sync (
    .clk      (cfg_clk_int),
    .rst_n_in (cfg_rst_n),
    .test_mode(test_mode),
    .rst_out  (cfg_rst)
  );

  // Receive side, one slice per PHY module
  wire [3:0]    wr_en;
  wire [23:0]   wr_addr;
  wire [1023:0] wr_data;
  wire [27:0]   wr_gray;
  wire [27:0]   mark_addr;
  wire [3:0]    mark_toggle;
  wire [3:0]    mark_seen;
  wire [3:0]    overwrite;
  wire [27:0]   rptr_sync;
  wire [3:0]    rd_en;
  wire [27:0]   rptr;
  wire [1023:0] rd_data;
  wire [27:0]   wptr_sync;
  wire [3:0]    mark_new;
  wire [27:0]   mark_addr_core;
  wire [3:0]    mark_held;
  wire [3:0]    mark_event;
  wire [3:0]    overwrite_sync;

  flm_clock_mux u_rx_clk_mux0 (
    .clk0   (rx_clk_pin[0]),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(rx_clk_int[0])
  );

  flm_reset_sync u_rx_rst_sync0 (
    .clk      (rx_clk_int[0]),
    .rst_n_in (rx_rst_n_pin[0]),
    .test_mode(test_mode),
    .rst_out  (rx_rst[0])
  );

  // The rx reset seen by the core, for the pointer synchronizers and the deskew
  flm_reset_sync u_rx_rst_core_sync0 (
    .clk      (core_clk),
    .rst_n_in (rx_rst_n_pin[0]),
    .test_mode(test_mode),
    .rst_out  (rx_hold[0])
  );

  flm_front_end u_front_end0 (
    .rx_clk     (rx_clk_int[0]),
    .rx_rst     (rx_rst[0]),
    .scan_en    (scan_en),
    .phy_data   (phy_data[0 +: 256]),
    .phy_valid  (phy_valid[0]),
    .phy_sof    (phy_sof[0]),
    .rptr_sync  (rptr_sync[0 +: 7]),
    .wr_en      (wr_en[0]),
    .wr_addr    (wr_addr[0 +: 6]),
    .wr_data    (wr_data[0 +: 256]),
    .wr_gray    (wr_gray[0 +: 7]),
    .mark_addr  (mark_addr[0 +: 7]),
    .mark_toggle(mark_toggle[0]),
    .mark_seen  (mark_seen[0]),
    .overwrite  (overwrite[0])
  );

  flm_elastic_buffer u_buffer0 (
    .test_enable   (scan_en),
    .rx_clk        (rx_clk_int[0]),
    .rx_rst        (rx_rst[0]),
    .wr_en         (wr_en[0]),
    .wr_addr       (wr_addr[0 +: 6]),
    .wr_data       (wr_data[0 +: 256]),
    .wr_gray       (wr_gray[0 +: 7]),
    .mark_addr     (mark_addr[0 +: 7]),
    .mark_toggle   (mark_toggle[0]),
    .mark_seen     (mark_seen[0]),
    .overwrite     (overwrite[0]),
    .rptr_sync     (rptr_sync[0 +: 7]),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .rx_hold       (rx_hold[0]),
    .rd_en         (rd_en[0]),
    .rptr          (rptr[0 +: 7]),
    .rd_data       (rd_data[0 +: 256]),
    .wptr_sync     (wptr_sync[0 +: 7]),
    .mark_new      (mark_new[0]),
    .mark_addr_core(mark_addr_core[0 +: 7]),
    .mark_held     (mark_held[0]),
    .mark_event    (mark_event[0]),
    .overwrite_sync(overwrite_sync[0])
  );

  flm_clock_mux u_rx_clk_mux1 (
    .clk0   (rx_clk_pin[1]),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(rx_clk_int[1])
  );

  flm_reset_sync u_rx_rst_sync1 (
    .clk      (rx_clk_int[1]),
    .rst_n_in (rx_rst_n_pin[1]),
    .test_mode(test_mode),
    .rst_out  (rx_rst[1])
  );

  flm_reset_sync u_rx_rst_core_sync1 (
    .clk      (core_clk),
    .rst_n_in (rx_rst_n_pin[1]),
    .test_mode(test_mode),
    .rst_out  (rx_hold[1])
  );

  flm_front_end u_front_end1 (
    .rx_clk     (rx_clk_int[1]),
    .rx_rst     (rx_rst[1]),
    .scan_en    (scan_en),
    .phy_data   (phy_data[256 +: 256]),
    .phy_valid  (phy_valid[1]),
    .phy_sof    (phy_sof[1]),
    .rptr_sync  (rptr_sync[7 +: 7]),
    .wr_en      (wr_en[1]),
    .wr_addr    (wr_addr[6 +: 6]),
    .wr_data    (wr_data[256 +: 256]),
    .wr_gray    (wr_gray[7 +: 7]),
    .mark_addr  (mark_addr[7 +: 7]),
    .mark_toggle(mark_toggle[1]),
    .mark_seen  (mark_seen[1]),
    .overwrite  (overwrite[1])
  );

  flm_elastic_buffer u_buffer1 (
    .test_enable   (scan_en),
    .rx_clk        (rx_clk_int[1]),
    .rx_rst        (rx_rst[1]),
    .wr_en         (wr_en[1]),
    .wr_addr       (wr_addr[6 +: 6]),
    .wr_data       (wr_data[256 +: 256]),
    .wr_gray       (wr_gray[7 +: 7]),
    .mark_addr     (mark_addr[7 +: 7]),
    .mark_toggle   (mark_toggle[1]),
    .mark_seen     (mark_seen[1]),
    .overwrite     (overwrite[1]),
    .rptr_sync     (rptr_sync[7 +: 7]),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .rx_hold       (rx_hold[1]),
    .rd_en         (rd_en[1]),
    .rptr          (rptr[7 +: 7]),
    .rd_data       (rd_data[256 +: 256]),
    .wptr_sync     (wptr_sync[7 +: 7]),
    .mark_new      (mark_new[1]),
    .mark_addr_core(mark_addr_core[7 +: 7]),
    .mark_held     (mark_held[1]),
    .mark_event    (mark_event[1]),
    .overwrite_sync(overwrite_sync[1])
  );

  flm_clock_mux u_rx_clk_mux2 (
    .clk0   (rx_clk_pin[2]),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(rx_clk_int[2])
  );

  flm_reset_sync u_rx_rst_sync2 (
    .clk      (rx_clk_int[2]),
    .rst_n_in (rx_rst_n_pin[2]),
    .test_mode(test_mode),
    .rst_out  (rx_rst[2])
  );

  flm_reset_sync u_rx_rst_core_sync2 (
    .clk      (core_clk),
    .rst_n_in (rx_rst_n_pin[2]),
    .test_mode(test_mode),
    .rst_out  (rx_hold[2])
  );

  flm_front_end u_front_end2 (
    .rx_clk     (rx_clk_int[2]),
    .rx_rst     (rx_rst[2]),
    .scan_en    (scan_en),
    .phy_data   (phy_data[512 +: 256]),
    .phy_valid  (phy_valid[2]),
    .phy_sof    (phy_sof[2]),
    .rptr_sync  (rptr_sync[14 +: 7]),
    .wr_en      (wr_en[2]),
    .wr_addr    (wr_addr[12 +: 6]),
    .wr_data    (wr_data[512 +: 256]),
    .wr_gray    (wr_gray[14 +: 7]),
    .mark_addr  (mark_addr[14 +: 7]),
    .mark_toggle(mark_toggle[2]),
    .mark_seen  (mark_seen[2]),
    .overwrite  (overwrite[2])
  );

  flm_elastic_buffer u_buffer2 (
    .test_enable   (scan_en),
    .rx_clk        (rx_clk_int[2]),
    .rx_rst        (rx_rst[2]),
    .wr_en         (wr_en[2]),
    .wr_addr       (wr_addr[12 +: 6]),
    .wr_data       (wr_data[512 +: 256]),
    .wr_gray       (wr_gray[14 +: 7]),
    .mark_addr     (mark_addr[14 +: 7]),
    .mark_toggle   (mark_toggle[2]),
    .mark_seen     (mark_seen[2]),
    .overwrite     (overwrite[2]),
    .rptr_sync     (rptr_sync[14 +: 7]),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .rx_hold       (rx_hold[2]),
    .rd_en         (rd_en[2]),
    .rptr          (rptr[14 +: 7]),
    .rd_data       (rd_data[512 +: 256]),
    .wptr_sync     (wptr_sync[14 +: 7]),
    .mark_new      (mark_new[2]),
    .mark_addr_core(mark_addr_core[14 +: 7]),
    .mark_held     (mark_held[2]),
    .mark_event    (mark_event[2]),
    .overwrite_sync(overwrite_sync[2])
  );

  flm_clock_mux u_rx_clk_mux3 (
    .clk0   (rx_clk_pin[3]),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(rx_clk_int[3])
  );

  flm_reset_sync u_rx_rst_sync3 (
    .clk      (rx_clk_int[3]),
    .rst_n_in (rx_rst_n_pin[3]),
    .test_mode(test_mode),
    .rst_out  (rx_rst[3])
  );

  flm_reset_sync u_rx_rst_core_sync3 (
    .clk      (core_clk),
    .rst_n_in (rx_rst_n_pin[3]),
    .test_mode(test_mode),
    .rst_out  (rx_hold[3])
  );

  flm_front_end u_front_end3 (
    .rx_clk     (rx_clk_int[3]),
    .rx_rst     (rx_rst[3]),
    .scan_en    (scan_en),
    .phy_data   (phy_data[768 +: 256]),
    .phy_valid  (phy_valid[3]),
    .phy_sof    (phy_sof[3]),
    .rptr_sync  (rptr_sync[21 +: 7]),
    .wr_en      (wr_en[3]),
    .wr_addr    (wr_addr[18 +: 6]),
    .wr_data    (wr_data[768 +: 256]),
    .wr_gray    (wr_gray[21 +: 7]),
    .mark_addr  (mark_addr[21 +: 7]),
    .mark_toggle(mark_toggle[3]),
    .mark_seen  (mark_seen[3]),
    .overwrite  (overwrite[3])
  );

  flm_elastic_buffer u_buffer3 (
    .test_enable   (scan_en),
    .rx_clk        (rx_clk_int[3]),
    .rx_rst        (rx_rst[3]),
    .wr_en         (wr_en[3]),
    .wr_addr       (wr_addr[18 +: 6]),
    .wr_data       (wr_data[768 +: 256]),
    .wr_gray       (wr_gray[21 +: 7]),
    .mark_addr     (mark_addr[21 +: 7]),
    .mark_toggle   (mark_toggle[3]),
    .mark_seen     (mark_seen[3]),
    .overwrite     (overwrite[3]),
    .rptr_sync     (rptr_sync[21 +: 7]),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .rx_hold       (rx_hold[3]),
    .rd_en         (rd_en[3]),
    .rptr          (rptr[21 +: 7]),
    .rd_data       (rd_data[768 +: 256]),
    .wptr_sync     (wptr_sync[21 +: 7]),
    .mark_new      (mark_new[3]),
    .mark_addr_core(mark_addr_core[21 +: 7]),
    .mark_held     (mark_held[3]),
    .mark_event    (mark_event[3]),
    .overwrite_sync(overwrite_sync[3])
  );

  // Core register bus
  wire        cross_req;
  wire        cross_write;
  wire [15:0] cross_addr;
  wire [31:0] cross_wdata;
  wire        cross_ack;
  wire [31:0] cross_rdata;

  wire        creg_start;
  wire        creg_valid;
  wire        creg_write;
  wire [15:0] creg_addr;
  wire [31:0] creg_wdata;
  wire        creg_sel_stats;
  wire [1:0]  creg_sel_format;
  wire [1:0]  creg_sel_capture;
  wire [1:0]  creg_sel_trigger;
  wire [1:0]  creg_sel_mirror;
  wire [1:0]  creg_sel_deskew;
  wire [1:0]  creg_dir_access;

  wire        stats_creg_ack;
  wire [31:0] stats_creg_rdata;
  wire [1:0]  format_creg_ack;
  wire [63:0] format_creg_rdata;
  wire [1:0]  capture_creg_ack;
  wire [63:0] capture_creg_rdata;
  wire [1:0]  trigger_creg_ack;
  wire [63:0] trigger_creg_rdata;
  wire [1:0]  mirror_creg_ack;
  wire [63:0] mirror_creg_rdata;
  wire [1:0]  deskew_creg_ack;
  wire [63:0] deskew_creg_rdata;

  flm_reg_port u_reg_port (
    .clk        (cfg_clk_int),
    .rst        (cfg_rst),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .cross_req  (cross_req),
    .cross_write(cross_write),
    .cross_addr (cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack  (cross_ack),
    .cross_rdata(cross_rdata)
  );

  flm_reg_bridge #(
    .MATCH_ENTRIES(MATCH_ENTRIES)
  ) u_reg_bridge (
    .clk               (core_clk),
    .rst               (core_rst),
    .cross_req         (cross_req),
    .cross_write       (cross_write),
    .cross_addr        (cross_addr),
    .cross_wdata       (cross_wdata),
    .cross_ack         (cross_ack),
    .cross_rdata       (cross_rdata),
    .creg_start        (creg_start),
    .creg_valid        (creg_valid),
    .creg_write        (creg_write),
    .creg_addr         (creg_addr),
    .creg_wdata        (creg_wdata),
    .creg_sel_stats    (creg_sel_stats),
    .creg_sel_format   (creg_sel_format),
    .creg_sel_capture  (creg_sel_capture),
    .creg_sel_trigger  (creg_sel_trigger),
    .creg_sel_mirror   (creg_sel_mirror),
    .creg_sel_deskew   (creg_sel_deskew),
    .creg_dir_access   (creg_dir_access),
    .stats_creg_ack    (stats_creg_ack),
    .stats_creg_rdata  (stats_creg_rdata),
    .format_creg_ack   (format_creg_ack),
    .format_creg_rdata (format_creg_rdata),
    .capture_creg_ack  (capture_creg_ack),
    .capture_creg_rdata(capture_creg_rdata),
    .trigger_creg_ack  (trigger_creg_ack),
    .trigger_creg_rdata(trigger_creg_rdata),
    .mirror_creg_ack   (mirror_creg_ack),
    .mirror_creg_rdata (mirror_creg_rdata),
    .deskew_creg_ack   (deskew_creg_ack),
    .deskew_creg_rdata (deskew_creg_rdata)
  );

  // Per-direction core pipeline
  wire [1:0]  pipe_busy;
  wire [1:0]  realign;
  wire [1:0]  skew_error;
  wire [1:0]  missing_marker;
  wire [1:0]  overrun;
  wire [1:0]  st_valid;
  wire [1:0]  st_raw;
  wire [1:0]  st_good;
  wire [3:0]  st_bad_half;
  wire [1:0]  st_numbered;
  wire [19:0] st_seq;
  wire [63:0] st_count;
  wire [1:0]  trig_fire;
  wire [7:0]  trig_entry;
  wire [1:0]  m_original;
  wire [1:0]  m_matched;
  wire [1:0]  m_mismatch;
  wire [1:0]  m_stored;
  wire [1:0]  m_outside;
  wire [19:0] m_seq;
  wire [63:0] m_count;

  wire         beat_valid0;
  wire [511:0] beat_data0;
  wire [1:0]   beat_index0;
  wire         beat_last0;
  wire         deskew_rd_en0;
  wire         pre_status_valid0;
  wire         pre_good0;
  wire         pre_raw0;
  wire [9:0]   pre_seq0;
  wire         pre_numbered0;
  wire [1:0]   pre_format0;
  wire         unit_enable0;
  wire         format_clk0;
  wire         mirror_clk0;
  wire         trigger_clk0;
  wire         capture_clk0;

  // Both modules of a direction are read together
  assign rd_en[0] = deskew_rd_en0;
  assign rd_en[1] = deskew_rd_en0;

  flm_deskew u_deskew0 (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .rx_hold_a        (rx_hold[0]),
    .rx_hold_b        (rx_hold[1]),
    .wptr_a           (wptr_sync[0 +: 7]),
    .mark_new_a       (mark_new[0]),
    .mark_addr_a      (mark_addr_core[0 +: 7]),
    .mark_held_a      (mark_held[0]),
    .mark_event_a     (mark_event[0]),
    .overwrite_a      (overwrite_sync[0]),
    .rd_data_a        (rd_data[0 +: 256]),
    .rptr_a           (rptr[0 +: 7]),
    .wptr_b           (wptr_sync[7 +: 7]),
    .mark_new_b       (mark_new[1]),
    .mark_addr_b      (mark_addr_core[7 +: 7]),
    .mark_held_b      (mark_held[1]),
    .mark_event_b     (mark_event[1]),
    .overwrite_b      (overwrite_sync[1]),
    .rd_data_b        (rd_data[256 +: 256]),
    .rptr_b           (rptr[7 +: 7]),
    .rd_en            (deskew_rd_en0),
    .beat_valid       (beat_valid0),
    .beat_data        (beat_data0),
    .beat_index       (beat_index0),
    .beat_last        (beat_last0),
    .pipe_busy        (pipe_busy[0]),
    .aligned          (),
    .realign          (realign[0]),
    .skew_error       (skew_error[0]),
    .missing_marker   (missing_marker[0]),
    .overrun          (overrun[0]),
    .creg_start       (creg_start),
    .creg_write       (creg_write),
    .creg_addr        (creg_addr),
    .creg_wdata       (creg_wdata),
    .creg_sel_deskew  (creg_sel_deskew[0]),
    .deskew_creg_ack  (deskew_creg_ack[0]),
    .deskew_creg_rdata(deskew_creg_rdata[0 +: 32])
  );

  // Root clock gates, open while flits are in flight, a register access
  // is pending, or the core is in reset
  assign unit_enable0 = pipe_busy[0] | creg_dir_access[0] | core_rst;

  flm_clock_gate u_format_gate0 (
    .clk        (core_clk),
    .enable     (unit_enable0),
    .test_enable(scan_en),
    .gclk       (format_clk0)
  );

  flm_clock_gate u_mirror_gate0 (
    .clk        (core_clk),
    .enable     (unit_enable0),
    .test_enable(scan_en),
    .gclk       (mirror_clk0)
  );

  flm_clock_gate u_trigger_gate0 (
    .clk        (core_clk),
    .enable     (unit_enable0),
    .test_enable(scan_en),
    .gclk       (trigger_clk0)
  );

  flm_clock_gate u_capture_gate0 (
    .clk        (core_clk),
    .enable     (unit_enable0),
    .test_enable(scan_en),
    .gclk       (capture_clk0)
  );

  flm_format u_format0 (
    .clk             (format_clk0),
    .rst             (core_rst),
    .realign         (realign[0]),
    .beat_valid      (beat_valid0),
    .beat_data       (beat_data0),
    .beat_index      (beat_index0),
    .beat_last       (beat_last0),
    .creg_start      (creg_start),
    .creg_sel        (creg_sel_format[0]),
    .creg_write      (creg_write),
    .creg_addr       (creg_addr[11:0]),
    .creg_wdata      (creg_wdata[1:0]),
    .creg_ack        (format_creg_ack[0]),
    .creg_rdata      (format_creg_rdata[0 +: 32]),
    .pre_status_valid(pre_status_valid0),
    .pre_good        (pre_good0),
    .pre_raw         (pre_raw0),
    .pre_format      (pre_format0),
    .pre_seq         (pre_seq0),
    .pre_numbered    (pre_numbered0),
    .st_valid        (st_valid[0]),
    .st_raw          (st_raw[0]),
    .st_good         (st_good[0]),
    .st_bad_half     (st_bad_half[0 +: 2]),
    .st_numbered     (st_numbered[0]),
    .st_seq          (st_seq[0 +: 10]),
    .st_count        (st_count[0 +: 32])
  );

  flm_replay_mirror u_mirror0 (
    .clk        (mirror_clk0),
    .rst        (core_rst),
    .core_clk   (core_clk),
    .unit_enable(unit_enable0),
    .test_enable(scan_en),
    .realign    (realign[0]),
    .beat_valid (beat_valid0),
    .beat_data  (beat_data0),
    .beat_index (beat_index0),
    .pre_valid  (pre_status_valid0),
    .pre_seq    (pre_seq0),
    .pre_numbered(pre_numbered0),
    .pre_format (pre_format0),
    .st_valid   (st_valid[0]),
    .st_raw     (st_raw[0]),
    .st_good    (st_good[0]),
    .st_count   (st_count[0 +: 32]),
    .creg_start (creg_start),
    .creg_sel   (creg_sel_mirror[0]),
    .creg_write (creg_write),
    .creg_addr  (creg_addr[11:0]),
    .creg_ack   (mirror_creg_ack[0]),
    .creg_rdata (mirror_creg_rdata[0 +: 32]),
    .m_original (m_original[0]),
    .m_matched  (m_matched[0]),
    .m_mismatch (m_mismatch[0]),
    .m_stored   (m_stored[0]),
    .m_outside  (m_outside[0]),
    .m_seq      (m_seq[0 +: 10]),
    .m_count    (m_count[0 +: 32])
  );

  flm_trigger #(
    .MATCH_ENTRIES(MATCH_ENTRIES)
  ) u_trigger0 (
    .clk             (trigger_clk0),
    .rst             (core_rst),
    .beat_valid      (beat_valid0),
    .beat_data       (beat_data0[255:0]),
    .beat_index      (beat_index0),
    .pre_status_valid(pre_status_valid0),
    .pre_good        (pre_good0),
    .pre_raw         (pre_raw0),
    .st_seq          (st_seq[0 +: 10]),
    .creg_start      (creg_start),
    .creg_sel        (creg_sel_trigger[0]),
    .creg_write      (creg_write),
    .creg_addr       (creg_addr[11:0]),
    .creg_wdata      (creg_wdata),
    .creg_ack        (trigger_creg_ack[0]),
    .creg_rdata      (trigger_creg_rdata[0 +: 32]),
    .trig_fire       (trig_fire[0]),
    .trig_entry      (trig_entry[0 +: 4])
  );

  flm_capture u_capture0 (
    .clk        (capture_clk0),
    .rst        (core_rst),
    .core_clk   (core_clk),
    .unit_enable(unit_enable0),
    .test_enable(scan_en),
    .beat_valid (beat_valid0),
    .beat_data  (beat_data0),
    .beat_index (beat_index0),
    .beat_last  (beat_last0),
    .trig_fire  (trig_fire[0]),
    .creg_start (creg_start),
    .creg_sel   (creg_sel_capture[0]),
    .creg_write (creg_write),
    .creg_addr  (creg_addr[11:0]),
    .creg_wdata (creg_wdata[7:0]),
    .creg_ack   (capture_creg_ack[0]),
    .creg_rdata (capture_creg_rdata[0 +: 32])
  );

  wire         beat_valid1;
  wire [511:0] beat_data1;
  wire [1:0]   beat_index1;
  wire         beat_last1;
  wire         deskew_rd_en1;
  wire         pre_status_valid1;
  wire         pre_good1;
  wire         pre_raw1;
  wire [9:0]   pre_seq1;
  wire         pre_numbered1;
  wire [1:0]   pre_format1;
  wire         unit_enable1;
  wire         format_clk1;
  wire         mirror_clk1;
  wire         trigger_clk1;
  wire         capture_clk1;

  assign rd_en[2] = deskew_rd_en1;
  assign rd_en[3] = deskew_rd_en1;

  flm_deskew u_deskew1 (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .rx_hold_a        (rx_hold[2]),
    .rx_hold_b        (rx_hold[3]),
    .wptr_a           (wptr_sync[14 +: 7]),
    .mark_new_a       (mark_new[2]),
    .mark_addr_a      (mark_addr_core[14 +: 7]),
    .mark_held_a      (mark_held[2]),
    .mark_event_a     (mark_event[2]),
    .overwrite_a      (overwrite_sync[2]),
    .rd_data_a        (rd_data[512 +: 256]),
    .rptr_a           (rptr[14 +: 7]),
    .wptr_b           (wptr_sync[21 +: 7]),
    .mark_new_b       (mark_new[3]),
    .mark_addr_b      (mark_addr_core[21 +: 7]),
    .mark_held_b      (mark_held[3]),
    .mark_event_b     (mark_event[3]),
    .overwrite_b      (overwrite_sync[3]),
    .rd_data_b        (rd_data[768 +: 256]),
    .rptr_b           (rptr[21 +: 7]),
    .rd_en            (deskew_rd_en1),
    .beat_valid       (beat_valid1),
    .beat_data        (beat_data1),
    .beat_index       (beat_index1),
    .beat_last        (beat_last1),
    .pipe_busy        (pipe_busy[1]),
    .aligned          (),
    .realign          (realign[1]),
    .skew_error       (skew_error[1]),
    .missing_marker   (missing_marker[1]),
    .overrun          (overrun[1]),
    .creg_start       (creg_start),
    .creg_write       (creg_write),
    .creg_addr        (creg_addr),
    .creg_wdata       (creg_wdata),
    .creg_sel_deskew  (creg_sel_deskew[1]),
    .deskew_creg_ack  (deskew_creg_ack[1]),
    .deskew_creg_rdata(deskew_creg_rdata[32 +: 32])
  );

  assign unit_enable1 = pipe_busy[1] | creg_dir_access[1] | core_rst;

  flm_clock_gate u_format_gate1 (
    .clk        (core_clk),
    .enable     (unit_enable1),
    .test_enable(scan_en),
    .gclk       (format_clk1)
  );

  flm_clock_gate u_mirror_gate1 (
    .clk        (core_clk),
    .enable     (unit_enable1),
    .test_enable(scan_en),
    .gclk       (mirror_clk1)
  );

  flm_clock_gate u_trigger_gate1 (
    .clk        (core_clk),
    .enable     (unit_enable1),
    .test_enable(scan_en),
    .gclk       (trigger_clk1)
  );

  flm_clock_gate u_capture_gate1 (
    .clk        (core_clk),
    .enable     (unit_enable1),
    .test_enable(scan_en),
    .gclk       (capture_clk1)
  );

  flm_format u_format1 (
    .clk             (format_clk1),
    .rst             (core_rst),
    .realign         (realign[1]),
    .beat_valid      (beat_valid1),
    .beat_data       (beat_data1),
    .beat_index      (beat_index1),
    .beat_last       (beat_last1),
    .creg_start      (creg_start),
    .creg_sel        (creg_sel_format[1]),
    .creg_write      (creg_write),
    .creg_addr       (creg_addr[11:0]),
    .creg_wdata      (creg_wdata[1:0]),
    .creg_ack        (format_creg_ack[1]),
    .creg_rdata      (format_creg_rdata[32 +: 32]),
    .pre_status_valid(pre_status_valid1),
    .pre_good        (pre_good1),
    .pre_raw         (pre_raw1),
    .pre_format      (pre_format1),
    .pre_seq         (pre_seq1),
    .pre_numbered    (pre_numbered1),
    .st_valid        (st_valid[1]),
    .st_raw          (st_raw[1]),
    .st_good         (st_good[1]),
    .st_bad_half     (st_bad_half[2 +: 2]),
    .st_numbered     (st_numbered[1]),
    .st_seq          (st_seq[10 +: 10]),
    .st_count        (st_count[32 +: 32])
  );

  flm_replay_mirror u_mirror1 (
    .clk        (mirror_clk1),
    .rst        (core_rst),
    .core_clk   (core_clk),
    .unit_enable(unit_enable1),
    .test_enable(scan_en),
    .realign    (realign[1]),
    .beat_valid (beat_valid1),
    .beat_data  (beat_data1),
    .beat_index (beat_index1),
    .pre_valid  (pre_status_valid1),
    .pre_seq    (pre_seq1),
    .pre_numbered(pre_numbered1),
    .pre_format (pre_format1),
    .st_valid   (st_valid[1]),
    .st_raw     (st_raw[1]),
    .st_good    (st_good[1]),
    .st_count   (st_count[32 +: 32]),
    .creg_start (creg_start),
    .creg_sel   (creg_sel_mirror[1]),
    .creg_write (creg_write),
    .creg_addr  (creg_addr[11:0]),
    .creg_ack   (mirror_creg_ack[1]),
    .creg_rdata (mirror_creg_rdata[32 +: 32]),
    .m_original (m_original[1]),
    .m_matched  (m_matched[1]),
    .m_mismatch (m_mismatch[1]),
    .m_stored   (m_stored[1]),
    .m_outside  (m_outside[1]),
    .m_seq      (m_seq[10 +: 10]),
    .m_count    (m_count[32 +: 32])
  );

  flm_trigger #(
    .MATCH_ENTRIES(MATCH_ENTRIES)
  ) u_trigger1 (
    .clk             (trigger_clk1),
    .rst             (core_rst),
    .beat_valid      (beat_valid1),
    .beat_data       (beat_data1[255:0]),
    .beat_index      (beat_index1),
    .pre_status_valid(pre_status_valid1),
    .pre_good        (pre_good1),
    .pre_raw         (pre_raw1),
    .st_seq          (st_seq[10 +: 10]),
    .creg_start      (creg_start),
    .creg_sel        (creg_sel_trigger[1]),
    .creg_write      (creg_write),
    .creg_addr       (creg_addr[11:0]),
    .creg_wdata      (creg_wdata),
    .creg_ack        (trigger_creg_ack[1]),
    .creg_rdata      (trigger_creg_rdata[32 +: 32]),
    .trig_fire       (trig_fire[1]),
    .trig_entry      (trig_entry[4 +: 4])
  );

  flm_capture u_capture1 (
    .clk        (capture_clk1),
    .rst        (core_rst),
    .core_clk   (core_clk),
    .unit_enable(unit_enable1),
    .test_enable(scan_en),
    .beat_valid (beat_valid1),
    .beat_data  (beat_data1),
    .beat_index (beat_index1),
    .beat_last  (beat_last1),
    .trig_fire  (trig_fire[1]),
    .creg_start (creg_start),
    .creg_sel   (creg_sel_capture[1]),
    .creg_write (creg_write),
    .creg_addr  (creg_addr[11:0]),
    .creg_wdata (creg_wdata[7:0]),
    .creg_ack   (capture_creg_ack[1]),
    .creg_rdata (capture_creg_rdata[32 +: 32])
  );

  // Events and statistics, on the free-running core clock
  wire [7:0] evt_mask;
  wire [3:0] evt_dropped;

  flm_events u_events (
    .clk           (core_clk),
    .rst           (core_rst),
    .trig_fire     (trig_fire),
    .trig_entry    (trig_entry),
    .st_valid      (st_valid),
    .st_raw        (st_raw),
    .st_good       (st_good),
    .st_bad_half   (st_bad_half),
    .st_numbered   (st_numbered),
    .st_seq        (st_seq),
    .st_count      (st_count),
    .m_mismatch    (m_mismatch),
    .m_outside     (m_outside),
    .m_seq         (m_seq),
    .m_count       (m_count),
    .skew_error    (skew_error),
    .missing_marker(missing_marker),
    .overrun       (overrun),
    .evt_mask      (evt_mask),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_ready     (evt_ready),
    .evt_dropped   (evt_dropped)
  );

  flm_stats #(
    .MATCH_ENTRIES(MATCH_ENTRIES)
  ) u_stats (
    .clk             (core_clk),
    .rst             (core_rst),
    .creg_start      (creg_start),
    .creg_write      (creg_write),
    .creg_addr       (creg_addr),
    .creg_wdata      (creg_wdata),
    .creg_sel_stats  (creg_sel_stats),
    .stats_creg_ack  (stats_creg_ack),
    .stats_creg_rdata(stats_creg_rdata),
    .st_valid        (st_valid),
    .st_raw          (st_raw),
    .st_good         (st_good),
    .m_original      (m_original),
    .m_matched       (m_matched),
    .m_mismatch      (m_mismatch),
    .m_stored        (m_stored),
    .m_outside       (m_outside),
    .skew_error      (skew_error),
    .missing_marker  (missing_marker),
    .overrun         (overrun),
    .evt_dropped     (evt_dropped),
    .evt_mask        (evt_mask)
  );

  // Trigger latency
  // The limit is 5 cycles from a flit's last beat in the deskew output register to its trigger
  // record on evt_valid, while evt_ready stays high. The record's flit count finds that beat,
  // because the format status shows the same count 3 cycles after it. Each judged record
  // prints its latency, so the logs show how many were judged. The checks below also stop on
  // core_rst_n itself, because the reset synchronizer starts unknown at power-up.
  let trigger_shown(direction) = evt_valid && evt_data[63:60] == 4'd1 && evt_data[59] == direction;

  let ready_held(cycles) = ($past(evt_ready, 1) || cycles < 1) && ($past(evt_ready, 2) || cycles < 2)
                           && ($past(evt_ready, 3) || cycles < 3) && ($past(evt_ready, 4) || cycles < 4)
                           && ($past(evt_ready, 5) || cycles < 5) && ($past(evt_ready, 6) || cycles < 6)
                           && ($past(evt_ready, 7) || cycles < 7) && ($past(evt_ready, 8) || cycles < 8)
                           && ($past(evt_ready, 9) || cycles < 9) && ($past(evt_ready, 10) || cycles < 10)
                           && ($past(evt_ready, 11) || cycles < 11) && ($past(evt_ready, 12) || cycles < 12);

  let flit_ended0(cycles) = $past(beat_last0, cycles) && $past(st_valid[0], cycles - 3)
                            && $past(st_count[31:0], cycles - 3) == evt_data[31:0];
  let flit_ended1(cycles) = $past(beat_last1, cycles) && $past(st_valid[1], cycles - 3)
                            && $past(st_count[63:32], cycles - 3) == evt_data[31:0];

  let trigger_judged0(cycles) = trigger_shown(0) && flit_ended0(cycles) && ready_held(cycles);
  let trigger_judged1(cycles) = trigger_shown(1) && flit_ended1(cycles) && ready_held(cycles);

  for (genvar cycles = 4; cycles <= 12; cycles = cycles + 1) begin : g_trigger_latency
    trigger_latency0: assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n)
                                       trigger_judged0(cycles) |-> cycles <= 5)
      begin if (trigger_judged0(cycles)) $display("trigger record %0d core cycles after its last beat, direction 0, flit count %0d", cycles, $sampled(evt_data[31:0])); end
    else
      $error("trigger record over 5 core cycles after its last beat: %0d cycles, direction 0, flit count %0d", cycles, $sampled(evt_data[31:0]));

    trigger_latency1: assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n)
                                       trigger_judged1(cycles) |-> cycles <= 5)
      begin if (trigger_judged1(cycles)) $display("trigger record %0d core cycles after its last beat, direction 1, flit count %0d", cycles, $sampled(evt_data[31:0])); end
    else
      $error("trigger record over 5 core cycles after its last beat: %0d cycles, direction 1, flit count %0d", cycles, $sampled(evt_data[31:0]));
  end

  // A record shown after 12 cycles of evt_ready high must have its beat in that window
  trigger_beat0: assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n)
                                  trigger_shown(0) && ready_held(12) |-> flit_ended0(4) || flit_ended0(5) || flit_ended0(6)
                                  || flit_ended0(7) || flit_ended0(8) || flit_ended0(9) || flit_ended0(10) || flit_ended0(11)
                                  || flit_ended0(12))
    else $error("trigger record with no matching last beat: direction 0, flit count %0d", $sampled(evt_data[31:0]));

  trigger_beat1: assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n)
                                  trigger_shown(1) && ready_held(12) |-> flit_ended1(4) || flit_ended1(5) || flit_ended1(6)
                                  || flit_ended1(7) || flit_ended1(8) || flit_ended1(9) || flit_ended1(10) || flit_ended1(11)
                                  || flit_ended1(12))
    else $error("trigger record with no matching last beat: direction 1, flit count %0d", $sampled(evt_data[31:0]));

  // Root gates on an idle direction
  // The gates must be shut once a direction has had no buffer read, beat or realignment for 18
  // cycles (the 16-cycle drain and the two registers before the enable), no register access to
  // it is pending and the core is out of reset. The first judged cycle after traffic prints a line.
  let recent(active) = {$past(active, 17), $past(active, 16), $past(active, 15), $past(active, 14), $past(active, 13),
                        $past(active, 12), $past(active, 11), $past(active, 10), $past(active, 9), $past(active, 8),
                        $past(active, 7), $past(active, 6), $past(active, 5), $past(active, 4), $past(active, 3),
                        $past(active, 2), $past(active, 1), active};

  let direction_idle0 = recent(deskew_rd_en0 || beat_valid0 || realign[0]) == 18'd0 && !creg_dir_access[0];
  let direction_idle1 = recent(deskew_rd_en1 || beat_valid1 || realign[1]) == 18'd0 && !creg_dir_access[1];

  root_gate_idle0: assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n) direction_idle0 |-> !unit_enable0)
      begin if (direction_idle0 && $past(deskew_rd_en0 || beat_valid0 || realign[0], 18)) $display("root gate judged shut, direction 0"); end
    else
      $error("root gate open on an idle direction: direction 0");

  root_gate_idle1: assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n) direction_idle1 |-> !unit_enable1)
      begin if (direction_idle1 && $past(deskew_rd_en1 || beat_valid1 || realign[1], 18)) $display("root gate judged shut, direction 1"); end
    else
      $error("root gate open on an idle direction: direction 1");

endmodule
