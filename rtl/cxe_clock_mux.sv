// Test clock multiplexer at a clock root.
module cxe_clock_mux (
  input  logic clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // AND-OR SELECT
  // The library has no multiplexer cell. test_mode changes only while every reset is asserted,
  // so the AND-OR form needs no glitch protection.
  INVx1_ASAP7_75t_R u_select_n (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(clk),
    .A2(test_mode_n),
    .B1(test_clk),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
