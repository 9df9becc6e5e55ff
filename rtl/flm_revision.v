// Revision field of the ID register, one pair of kit tie cells a bit
module flm_revision #(
  parameter [7:0] VALUE = 8'h01
) (
  output [7:0] revision
);

  // Each bit takes one output of its pair and leaves the other open, so a
  // metal-only edit can move it to the other value. Synthesis and layout
  // keep both cells.
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_bit
      wire high;
      wire low;

      TIEHIx1_ASAP7_75t_R u_high (
        .H(high)
      );

      TIELOx1_ASAP7_75t_R u_low (
        .L(low)
      );

      assign revision[i] = VALUE[i] ? high : low;
    end
  endgenerate

endmodule
