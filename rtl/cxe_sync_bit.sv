// Two-flop synchronizer for one bit from a foreign clock domain.
module cxe_sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_n;

  // SYNCHRONIZER STAGES
  // Each flop inverts, so the two inversions cancel and q follows d.
  DFFHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(d),
    .QN(first_n)
  );

  DFFHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_n),
    .QN(q)
  );

endmodule
