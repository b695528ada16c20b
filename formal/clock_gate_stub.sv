// Clock gate stand-in for the proofs, where the kit's gate cell has no model.
module cxe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The gate only clocks col_data, which no proof reads, so the enable is left out.
  assign gclk = clk;

endmodule
