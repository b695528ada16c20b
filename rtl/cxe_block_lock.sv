// Block boundary search and block lock of one lane.
module cxe_block_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [65:0] word,       // lane input register
  output logic [65:0] block,
  output logic        locked
);

  // BLOCK WINDOW
  // The position counts 1 to 66 from the start of the previous word, so that a block that
  // fills the current word exactly leaves in the cycle after that word is captured.
  logic [65:0]  previous_word;
  logic [131:0] window;
  logic [6:0]   position;

  assign window = {word, previous_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_word <= '0;
      block <= '0;
    end else begin
      previous_word <= word;
      block <= 66'(window >> position);
    end
  end

  // HEADER CHECK
  // A slip takes effect one block late, so the block after a slip is still cut at the old
  // position and is not counted.
  logic       header_valid;
  logic       skip;
  logic [5:0] header_count;    // valid headers out of lock, headers in the window in lock
  logic [4:0] invalid_count;
  logic [4:0] invalid_next;
  logic       slip;
  logic       gain_lock;
  logic       window_end;

  assign header_valid = block[0] ^ block[1];
  assign invalid_next = invalid_count + {4'd0, !header_valid};
  assign window_end = header_count == 6'd63;
  assign gain_lock = !skip && !locked && header_valid && window_end;
  assign slip = !skip && (locked ? invalid_next == 5'd16 : !header_valid);

  // LOCK STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 7'd66;
      locked <= 1'b0;
      skip <= 1'b0;
      header_count <= '0;
      invalid_count <= '0;
    end else if (skip) begin
      skip <= 1'b0;
    end else if (slip) begin
      position <= (position == 7'd66) ? 7'd1 : position + 7'd1;
      locked <= 1'b0;
      skip <= 1'b1;
      header_count <= '0;
      invalid_count <= '0;
    end else if (gain_lock) begin
      locked <= 1'b1;
      header_count <= '0;
      invalid_count <= '0;
    end else if (locked && window_end) begin
      header_count <= '0;
      invalid_count <= '0;
    end else begin
      header_count <= header_count + 6'd1;
      invalid_count <= invalid_next;
    end
  end

endmodule
