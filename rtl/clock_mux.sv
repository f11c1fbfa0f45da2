// Static clock select for the test clock of the ring domain.
module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  // The select is a static mode pin, so the mux needs no glitch protection.
  assign clk_out = select ? clk_b : clk_a;

endmodule
