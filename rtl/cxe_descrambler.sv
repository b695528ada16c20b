// Self-synchronizing x^58 + x^39 + 1 descrambler, one 64-bit payload a cycle.
module cxe_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] scrambled,
  output logic [63:0] descrambled
);

  logic [57:0]  history;   // last 58 scrambled bits, newest in bit 57
  logic [121:0] sequence_bits;

  assign sequence_bits = {scrambled, history};

  // TAPS
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      descrambled[i] = sequence_bits[58 + i] ^ sequence_bits[19 + i] ^ sequence_bits[i];
    end
  end

  // HISTORY
  // It advances on every block, in lock or not, so the first block after lock is
  // already descrambled correctly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= scrambled[63:6];
    end
  end

endmodule
