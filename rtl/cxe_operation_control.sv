// Operation start, configuration copy, completion and sticky errors.
module cxe_operation_control
  import cxe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // CONFIGURATION
  input  logic                  cfg_start,
  input  logic [RANK_BITS-1:0]  cfg_rank,
  input  logic [3:0]            cfg_rounds,
  input  logic [1:0]            cfg_operation,
  input  logic [7:0]            cfg_op_id,
  input  logic [CHUNK_BITS-1:0] cfg_chunks,
  input  logic [31:0]           cfg_timeout,

  // OPERATION COPY
  output logic [RANK_BITS-1:0]  rank,
  output logic [3:0]            rounds,
  output logic [1:0]            operation,
  output logic [7:0]            op_id,
  output logic [CHUNK_BITS-1:0] chunks,
  output logic [31:0]           timeout,

  // PROGRESS
  input  logic                  drained,
  input  logic                  retire_valid,
  input  logic [ERR_CAUSES-1:0] error_events,
  output logic                  clear,
  output logic                  running,
  output logic                  stop,
  output logic                  busy,
  output logic                  done,
  output logic                  error,
  output logic [ERR_CAUSES-1:0] error_cause,
  output logic [CHUNK_BITS-1:0] retired
);

  // START
  // A start is held until the merge lanes are empty and the framer has returned every
  // credit, so no beat of a stopped operation reaches the new one.
  logic                  start_pending;
  logic                  start_accept;
  logic [RANK_BITS-1:0]  pending_rank;
  logic [3:0]            pending_rounds;
  logic [1:0]            pending_operation;
  logic [7:0]            pending_op_id;
  logic [CHUNK_BITS-1:0] pending_chunks;
  logic [31:0]           pending_timeout;

  assign start_accept = cfg_start & (!busy | error) & !start_pending;

  // The clear resets most of the engine, so it comes from a register and reaches its wide
  // fan-out early in the cycle. Nothing issues while the start waits, so the engine stays
  // drained for that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= start_pending & drained & !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      pending_rank <= cfg_rank;
      pending_rounds <= cfg_rounds;
      pending_operation <= cfg_operation;
      pending_op_id <= cfg_op_id;
      pending_chunks <= cfg_chunks;
      pending_timeout <= cfg_timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank <= '0;
      rounds <= '0;
      operation <= '0;
      op_id <= '0;
      chunks <= '0;
      timeout <= '0;
    end else if (clear) begin
      rank <= pending_rank;
      rounds <= pending_rounds;
      operation <= pending_operation;
      op_id <= pending_op_id;
      chunks <= pending_chunks;
      timeout <= pending_timeout;
    end
  end

  // STATE
  logic operation_live;

  assign operation_live = busy & !start_pending;
  assign running = operation_live & !error;
  assign stop = busy & error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      error_cause <= '0;
      retired <= '0;
    end else if (clear) begin
      start_pending <= 1'b0;
      busy <= 1'b1;
      done <= 1'b0;
      error <= 1'b0;
      error_cause <= '0;
      retired <= '0;
    end else begin
      if (start_accept) begin
        start_pending <= 1'b1;
        busy <= 1'b1;
      end else if (running && retired == chunks) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (operation_live && (|error_events)) begin
        error <= 1'b1;
        error_cause <= error_cause | error_events;
      end
      if (operation_live && retire_valid) begin
        retired <= retired + 16'd1;
      end
    end
  end

endmodule
