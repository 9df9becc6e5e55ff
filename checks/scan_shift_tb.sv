// Scan shift through every chain of the final netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real SHIFT_PERIOD = 5.0;

  logic core_clk = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [63:0] evt_data;
  wire evt_valid;
  wire [31:0] reg_rdata;
  wire reg_ack;

  // The functional clocks are idle, since the test-mode muxes select core_clk.
  flm dut (
    .core_clk(core_clk), .core_rst_n(1'b1), .cfg_clk(1'b0), .cfg_rst_n(1'b1),
    .rx_clk0(1'b0), .rx_clk1(1'b0), .rx_clk2(1'b0), .rx_clk3(1'b0),
    .rx_rst_n0(1'b1), .rx_rst_n1(1'b1), .rx_rst_n2(1'b1), .rx_rst_n3(1'b1),
    .phy0_data('0), .phy0_valid(1'b0), .phy0_sof(1'b0),
    .phy1_data('0), .phy1_valid(1'b0), .phy1_sof(1'b0),
    .phy2_data('0), .phy2_valid(1'b0), .phy2_sof(1'b0),
    .phy3_data('0), .phy3_valid(1'b0), .phy3_sof(1'b0),
    .evt_data(evt_data), .evt_valid(evt_valid), .evt_ready(1'b1),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0),
    .reg_rdata(reg_rdata), .reg_ack(reg_ack),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  int length [CHAINS];
  bit inverting [CHAINS];
  bit pattern [CHAINS][$];
  int cycles;
  int errors;

  // Flops outside the chains
  // The tester never loads these flops, so their outputs are forced to new
  // random values in every shift cycle and no chain may depend on them. The
  // first stages are 17 per module (two pointers of 7 bits, 2 marker and
  // 1 overwrite bits), 10 of reset synchronizers and 2 of the register port.
  localparam int MAX_PLAIN = 1024;
  localparam int FIRST_STAGES = 4 * 17 + 10 + 2;
  localparam int GRAY_FIRST_STAGES = 8 * 7;
  int plain_flops;
  string plain_name [MAX_PLAIN];
  string plain_kind [MAX_PLAIN];
  logic plain_value [MAX_PLAIN];
  int plain_errors;

  `include "plain_flops.svh"

  initial begin
    string path;
    string header;
    int file;
    int index;
    int chain_length;
    int chain_inverting;
    string domain;

    // Chain lengths and inversions from the scan report
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    void'($fgets(header, file));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %s %d %d", index, domain, chain_length, chain_inverting) != 4 || index != chain)
        $fatal(1, "%s: no line for chain %0d", path, chain);
      if (chain_length < 1 || chain_length > MAX_LENGTH || chain_inverting > 1)
        $fatal(1, "%s: chain %0d has length %0d and inversion %0d", path, chain, chain_length, chain_inverting);
      length[chain] = chain_length;
      inverting[chain] = chain_inverting[0];
      cycles = (chain_length > cycles) ? chain_length : cycles;
    end
    if ($fscanf(file, "%d %s %d %d", index, domain, chain_length, chain_inverting) > 0)
      $fatal(1, "%s: more than %0d chains", path, CHAINS);
    $fclose(file);
    cycles += 256;

    // Forced flops
    begin
      int first_stages;
      int gray_first_stages;
      list_plain_flops();
      for (int flop = 0; flop < plain_flops; flop++) begin
        first_stages += (plain_kind[flop] != "other");
        gray_first_stages += (plain_kind[flop] == "gray");
      end
      $display("FIGURE scan_shift_forced_flops %0d", plain_flops);
      $display("FIGURE scan_shift_forced_first_stages %0d", first_stages);
      if (plain_flops == 0 || plain_flops > MAX_PLAIN
          || first_stages != FIRST_STAGES || gray_first_stages != GRAY_FIRST_STAGES) begin
        $display("FAIL scan shift: %0d first stages (%0d of them Gray) found outside the chains, %0d (%0d) expected",
                 first_stages, gray_first_stages, FIRST_STAGES, GRAY_FIRST_STAGES);
        $fatal(1, "first stages missing");
      end
      force_plain_flops();
    end

    // Shift
    // Each pattern bit goes in half a period before its rising edge and must
    // come out, inverted where recorded, after exactly the chain's length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(0, 1);
        pattern[chain].push_back(scan_in[chain]);
      end
      for (int flop = 0; flop < plain_flops; flop++)
        plain_value[flop] = $urandom_range(0, 1);
      #(SHIFT_PERIOD / 2);
      for (int flop = 0; flop < plain_flops; flop++) begin
        if (plain_output(flop) !== plain_value[flop]) begin
          if (plain_errors < 20)
            $display("plain flop %s cycle %0d: output %b, forced %b", plain_name[flop], cycle,
                     plain_output(flop), plain_value[flop]);
          plain_errors++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]
            && scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverting[chain])) begin
          if (errors < 20)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     pattern[chain][cycle - length[chain]] ^ inverting[chain]);
          errors++;
        end
      end
      core_clk = 1;
      #(SHIFT_PERIOD / 2);
      core_clk = 0;
    end

    $display("FIGURE scan_shift_errors %0d", errors);
    if (errors == 0 && plain_errors == 0)
      $display("PASS scan shift through %0d chains, %0d cycles, %0d flops outside the chains forced",
               CHAINS, cycles, plain_flops);
    else
      $error("FAIL scan shift: %0d bits differ, %0d forced outputs missed", errors, plain_errors);
    $finish;
  end

endmodule
