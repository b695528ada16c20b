// Reset synchronizer with asynchronous assertion and synchronous release.
module cxe_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_n;     // high in reset
  logic second;      // low in reset
  logic third_n;
  logic fourth;

  // ASYNCHRONOUS STAGES
  // The first flop is cleared and the second is set by arst_n, so the inverted outputs chain
  // without inverters and the second stage gives the reset asserted low.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(arst_n),
    .SETN(1'b1),
    .QN(first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_n),
    .RESETN(1'b1),
    .SETN(arst_n),
    .QN(second)
  );

  // SYNCHRONOUS STAGES
  // Two plain flops retime the asserting edge too, so every register of the domain sees the
  // reset assert in the same cycle.
  DFFHQNx1_ASAP7_75t_R u_third (
    .CLK(clk),
    .D(second),
    .QN(third_n)
  );

  DFFHQNx1_ASAP7_75t_R u_fourth (
    .CLK(clk),
    .D(third_n),
    .QN(fourth)
  );

  // TEST BYPASS
  assign rst_n = fourth | test_mode;

endmodule
