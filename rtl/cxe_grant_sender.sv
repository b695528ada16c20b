// Grants waiting for the framer, one from admission and one from a frame start.
module cxe_grant_sender
  import cxe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [RANK_BITS-1:0]  rank,

  input  logic                  admit_push,
  input  logic [CHUNK_BITS-1:0] admit_chunk,
  output logic                  admit_free,
  input  logic                  start_push,
  input  logic [CHUNK_BITS-1:0] start_chunk,
  input  logic [3:0]            start_round,
  output logic                  start_free,

  output logic                  grant_valid,
  input  logic                  grant_ready,
  output logic [CHUNK_BITS-1:0] grant_chunk,
  output logic [3:0]            grant_round,
  output logic [RANK_BITS-1:0]  grant_dest
);

  logic                  admit_held;
  logic [CHUNK_BITS-1:0] admit_held_chunk;
  logic                  start_held;
  logic [CHUNK_BITS-1:0] start_held_chunk;
  logic [3:0]            start_held_round;
  logic                  load;
  logic                  load_start;
  logic                  load_admit;

  assign admit_free = !admit_held;
  assign start_free = !start_held;

  // A frame-start grant goes first, because its partner needs it about one frame later.
  assign load = !grant_valid | grant_ready;
  assign load_start = load & start_held;
  assign load_admit = load & admit_held & !start_held;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      admit_held <= 1'b0;
      start_held <= 1'b0;
      grant_valid <= 1'b0;
    end else begin
      if (admit_push) begin
        admit_held <= 1'b1;
      end else if (load_admit) begin
        admit_held <= 1'b0;
      end
      if (start_push) begin
        start_held <= 1'b1;
      end else if (load_start) begin
        start_held <= 1'b0;
      end
      if (load) begin
        grant_valid <= start_held | admit_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit_push) begin
      admit_held_chunk <= admit_chunk;
    end
    if (start_push) begin
      start_held_chunk <= start_chunk;
      start_held_round <= start_round;
    end
    if (load_start) begin
      grant_chunk <= start_held_chunk;
      grant_round <= start_held_round;
      grant_dest <= rank ^ (RANK_BITS'(1) << start_held_round);
    end else if (load_admit) begin
      grant_chunk <= admit_held_chunk;
      grant_round <= 4'd0;
      grant_dest <= rank ^ RANK_BITS'(1);
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // The checks start only after rst_n has been low for three cycles. The last two synchronizer
  // flops and the engine's reset register have no reset of their own, so from a random start
  // state rst_n can read high, or fall for up to two cycles and rise again, before every unit
  // has been cleared.
  logic [2:0] reset_history = '0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst_n === 1'b0};
    if (&reset_history) begin
      checks_on <= 1'b1;
    end
  end

  admit_push_while_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(admit_push && admit_held));
  start_push_while_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(start_push && start_held));
`endif

endmodule
