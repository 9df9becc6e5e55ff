// Static clock select, clk_out = select ? clk1 : clk0
module flm_clock_mux (
  input  clk0,
  input  clk1,
  input  select,
  output clk_out
);

  wire select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .Y(select_n),
    .A(select)
  );

  // Both clocks propagate through this cell. The clock tree scripts find it by name and
  // buffer its core clock input.
  AO22x2_ASAP7_75t_R u_mux (
    .Y (clk_out),
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select)
  );

endmodule
