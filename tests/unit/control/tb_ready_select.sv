// Unit bench of the scoreboard's ready-select against its specified order.
module tb_ready_select;

  localparam int ENTRIES = 9;
  localparam int PICKS = 20000;

  logic                            clk = 1'b0;
  logic                            rst_n = 1'b0;
  logic                            clear = 1'b0;
  logic [ENTRIES-1:0]              ready = '0;
  logic [ENTRIES-1:0][ENTRIES-1:0] below;
  logic                            take = 1'b0;
  logic [ENTRIES-1:0]              winner;
  int                              round [ENTRIES];

  cxe_ready_select #(
    .ENTRIES (ENTRIES)
  ) dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .ready  (ready),
    .below  (below),
    .take   (take),
    .winner (winner)
  );

  always #1 clk = ~clk;

  // ROUND ORDER
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        below[i][j] = round[i] < round[j];
      end
    end
  end

  // EXPECTED PICK
  // The oldest round wins, and among equals the first ready entry after the one taken last.
  // After reset or a clear the search starts at entry 0.
  int last_taken = -1;
  logic [ENTRIES-1:0] expected;

  always_comb begin
    expected = '0;
    for (int step = 1; step <= ENTRIES; step++) begin
      int candidate;
      logic oldest;
      candidate = (last_taken + step) % ENTRIES;
      oldest = ready[candidate];
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != candidate && ready[other] && below[other][candidate]) begin
          oldest = 1'b0;
        end
      end
      if (expected == '0 && oldest) begin
        expected[candidate] = 1'b1;
      end
    end
  end

  // CHECK
  int picks = 0;
  int errors = 0;
  int rotations = 0;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      last_taken <= -1;
    end else if (take) begin
      picks <= picks + 1;
      if (winner !== expected) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("pick %0d: winner %b from ready %b, expected %b", picks, winner, ready, expected);
        end
      end
      for (int index = 0; index < ENTRIES; index++) begin
        if (expected[index]) begin
          last_taken <= index;
        end
      end
    end
  end

  // STIMULUS
  // A directed pass takes every entry at one round, which must rotate through all of them in
  // index order; random passes then mix rounds, sparse and dense ready sets, and clears.
  initial begin
    for (int i = 0; i < ENTRIES; i++) begin
      round[i] = 0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    ready = '1;
    take = 1'b1;
    for (int cycle = 0; cycle < 2 * ENTRIES; cycle++) begin
      @(negedge clk);
      if (winner == (ENTRIES'(1) << ((cycle + 1) % ENTRIES))) begin
        rotations++;
      end
    end

    while (picks < PICKS) begin
      @(negedge clk);
      for (int i = 0; i < ENTRIES; i++) begin
        ready[i] = $urandom_range(0, 3) != 0;
        if ($urandom_range(0, 7) == 0) begin
          round[i] = $urandom_range(0, 3);
        end
      end
      if ($urandom_range(0, 15) == 0) begin
        ready = ENTRIES'(1) << $urandom_range(0, ENTRIES - 1);
      end
      take = |ready && $urandom_range(0, 3) != 0;
      clear = $urandom_range(0, 499) == 0;
    end

    @(negedge clk);
    $display("%0d picks checked, %0d wrong, %0d of %0d directed rotations in order", picks, errors,
             rotations, 2 * ENTRIES);
    if (errors == 0 && rotations == 2 * ENTRIES) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
