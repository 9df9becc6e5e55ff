// Control outputs after reset, from an all-X start
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 0.625;
  localparam real RX_PERIOD = 1.0;
  localparam real CFG_PERIOD = 10.0;
  localparam real RUN_NS = 2000.0;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic [3:0] rx_clk = '0;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [3:0] rx_rst_n;
  wire [15:0] scan_out;
  wire [63:0] evt_data;
  wire evt_valid;
  wire [31:0] reg_rdata;
  wire reg_ack;

  flm dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .rx_clk0(rx_clk[0]), .rx_clk1(rx_clk[1]), .rx_clk2(rx_clk[2]), .rx_clk3(rx_clk[3]),
    .rx_rst_n0(rx_rst_n[0]), .rx_rst_n1(rx_rst_n[1]), .rx_rst_n2(rx_rst_n[2]), .rx_rst_n3(rx_rst_n[3]),
    .phy0_data('0), .phy0_valid(1'b0), .phy0_sof(1'b0),
    .phy1_data('0), .phy1_valid(1'b0), .phy1_sof(1'b0),
    .phy2_data('0), .phy2_valid(1'b0), .phy2_sof(1'b0),
    .phy3_data('0), .phy3_valid(1'b0), .phy3_sof(1'b0),
    .evt_data(evt_data), .evt_valid(evt_valid), .evt_ready(1'b1),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0),
    .reg_rdata(reg_rdata), .reg_ack(reg_ack),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // Clocks
  // The rx clocks start at different phases, as the PHYs are asynchronous.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  for (genvar module_index = 0; module_index < 4; module_index++) begin : rx_clocks
    initial begin
      #(0.13 + 0.21 * module_index);
      forever #(RX_PERIOD / 2) rx_clk[module_index] = ~rx_clk[module_index];
    end
  end

  // Resets at their minimum lengths
  // Each pin starts unknown and falls shortly after time zero, so the
  // synchronizers see an asserting edge.
  realtime core_release;
  realtime cfg_release;
  realtime all_release;
  initial begin
    #0.05;
    core_rst_n = 0;
    cfg_rst_n = 0;
    rx_rst_n = '0;
    core_release = $realtime + 16 * CORE_PERIOD;
    cfg_release = $realtime + 4 * CFG_PERIOD;
    all_release = (cfg_release > $realtime + 16 * RX_PERIOD) ? cfg_release : $realtime + 16 * RX_PERIOD;
    fork
      #(16 * CORE_PERIOD) core_rst_n = 1;
      #(16 * RX_PERIOD) rx_rst_n = '1;
      #(4 * CFG_PERIOD) cfg_rst_n = 1;
    join
  end

  // Checks
  // Every output is sampled on each core edge and whenever it changes.
  int unknowns = 0;
  task automatic check(input string name, input logic value, input realtime from);
    if ($realtime > from && $isunknown(value)) begin
      if (unknowns < 10)
        $display("%0.3f ns: %s is %b", $realtime, name, value);
      unknowns++;
    end
  endtask

  always @(core_clk or evt_valid or reg_ack or scan_out) begin
    check("evt_valid", evt_valid, core_release);
    check("reg_ack", reg_ack, cfg_release);
    for (int chain = 0; chain < 16; chain++)
      check($sformatf("scan_out[%0d]", chain), scan_out[chain], all_release);
  end

  initial begin
    #(RUN_NS);
    $display("FIGURE four_state_unknowns %0d", unknowns);
    if (unknowns == 0)
      $display("PASS no control output unknown after reset, %0.0f ns", RUN_NS);
    else
      $error("FAIL control outputs unknown after reset: %0d samples", unknowns);
    $finish;
  end

endmodule
