// Progress timeout while a chunk waits for its partner frame.
module cxe_progress_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        waiting,
  input  logic        progress,
  input  logic [31:0] timeout,
  output logic        expired
);

  logic [31:0] count;
  logic [31:0] limit;
  logic        counting;

  assign counting = running & waiting & !progress;

  always_ff @(posedge clk) begin
    limit <= timeout - 32'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      expired <= 1'b0;
    end else begin
      expired <= counting & (timeout != 32'd0) & (count == limit);
      if (counting) begin
        count <= count + 32'd1;
      end else begin
        count <= '0;
      end
    end
  end

endmodule
