// Ready-select with ahead[2] stuck at 0 where it enters the round-robin order, for the unit bench.
module cxe_ready_select #(
  parameter int ENTRIES = 9
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clear,
  input  logic [ENTRIES-1:0]              ready,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] below,  // below[i][j]: entry i has the lower round
  input  logic                            take,
  output logic [ENTRIES-1:0]              winner
);

  // Entries at or above the round-robin pointer come first.
  logic [ENTRIES-1:0] ahead;

  // PAIRWISE ORDER
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      winner[i] = ready[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (i != j) begin
          logic earlier;
          logic preferred;
`ifdef STUCK_RIGHT
          earlier = (ahead[i] & !(ahead[j] & (j != 2))) | ((ahead[i] == ahead[j]) & (i < j));
`else
          earlier = ((ahead[i] & (i != 2)) & !ahead[j]) | ((ahead[i] == ahead[j]) & (i < j));
`endif
          preferred = below[i][j] | (!below[j][i] & earlier);
          if (ready[j] && !preferred) begin
            winner[i] = 1'b0;
          end
        end
      end
    end
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ahead <= '1;
    end else if (take) begin
      for (int i = 0; i < ENTRIES; i++) begin
        ahead[i] <= |(winner & ((ENTRIES'(1) << i) - ENTRIES'(1)));
      end
    end
  end

endmodule
