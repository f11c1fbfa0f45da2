// Static clock select for the test clock of the ring domain.
module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Kit cells are instantiated so that synthesis cannot merge the select into
  // a wider gate, which left both clocks reaching the ring flops in one mode.
  INVx2_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (select_n),
    .A2 (clk_a),
    .B1 (select),
    .B2 (clk_b),
    .Y  (clk_out)
  );

endmodule
