// Host register port on cfg_clk. A host request is copied into held registers and raised as a
// request level towards the core. When the synchronized acknowledge level rises, the held read
// data from the core is taken, reg_ack is pulsed and the request level falls. A new request is
// raised only after the host has dropped reg_req and the core has dropped its acknowledge level.
module flm_reg_port (
  input             clk,
  input             rst,

  input             reg_req,
  input             reg_write,
  input      [15:0] reg_addr,
  input      [31:0] reg_wdata,
  output reg [31:0] reg_rdata,
  output            reg_ack,

  output reg        cross_req,
  output reg        cross_write,
  output reg [15:0] cross_addr,
  output reg [31:0] cross_wdata,
  input             cross_ack,
  input      [31:0] cross_rdata
);

  wire ack_level;
  reg  release_wait;
  reg  ack_pulse;

  flm_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (cross_ack),
    .q   (ack_level)
  );

  wire start  = reg_req & ~cross_req & ~release_wait & ~ack_level;
  wire finish = cross_req & ack_level;

  // Request level and release
  always @(posedge clk) begin
    if (rst) begin
      cross_req <= 1'b0;
      release_wait <= 1'b0;
      ack_pulse <= 1'b0;
    end else begin
      ack_pulse <= finish;

      if (start) begin
        cross_req <= 1'b1;
      end else if (finish) begin
        cross_req <= 1'b0;
      end

      if (finish) begin
        release_wait <= 1'b1;
      end else if (~reg_req) begin
        release_wait <= 1'b0;
      end
    end
  end

  assign reg_ack = ack_pulse;

  // Held request fields, stable while cross_req is high
  always @(posedge clk) begin
    if (start) begin
      cross_write <= reg_write;
      cross_addr <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

  // The core holds cross_rdata from before its acknowledge rises until the request falls
  // Read data clears with the acknowledge pulse on a reset edge
  always @(posedge clk) begin
    if (finish & ~rst) begin
      reg_rdata <= cross_rdata;
    end else begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
