// Configuration handshake from hclk to the core and status refresh back.
module cxe_cfg_cdc (
  // HCLK SIDE
  input  logic        hclk,
  input  logic        hrst_n,               // hclk reset in hclk
  input  logic        core_rst_in_hclk_n,   // core reset in hclk
  input  logic        reg_start,
  input  logic [11:0] reg_rank,
  input  logic [3:0]  reg_rounds,
  input  logic [1:0]  reg_operation,
  input  logic [7:0]  reg_op_id,
  input  logic [15:0] reg_chunks,
  input  logic [31:0] reg_timeout,
  output logic        status_valid,
  output logic        status_busy,
  output logic        status_done,
  output logic        status_error,
  output logic        status_aligned,
  output logic [3:0]  status_lane_lock,
  output logic [15:0] status_retired,
  output logic [6:0]  status_err_cause,
  output logic [15:0] status_cnt_crc,
  output logic [15:0] status_cnt_unexp,
  output logic [15:0] status_cnt_stale,
  output logic [15:0] status_cnt_lane,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,                // core reset in the core
  input  logic        hrst_in_core_n,       // hclk reset in the core
  output logic        cfg_start,
  output logic [11:0] cfg_rank,
  output logic [3:0]  cfg_rounds,
  output logic [1:0]  cfg_operation,
  output logic [7:0]  cfg_op_id,
  output logic [15:0] cfg_chunks,
  output logic [31:0] cfg_timeout,
  input  logic        st_busy,
  input  logic        st_done,
  input  logic        st_error,
  input  logic        st_aligned,
  input  logic [3:0]  st_lane_lock,
  input  logic [15:0] st_retired,
  input  logic [6:0]  st_err_cause,
  input  logic [15:0] st_cnt_crc,
  input  logic [15:0] st_cnt_unexp,
  input  logic [15:0] st_cnt_stale,
  input  logic [15:0] st_cnt_lane
);

  localparam int CFG_BITS = 74;
  localparam int STATUS_BITS = 95;

  // HANDSHAKE RESETS
  // Both ends of each handshake are cleared by either reset. After its own reset the core end
  // also waits until it has seen the hclk end go through reset and leave it, so the core end
  // is always the first in reset and the last out, and a request from before a reset is never
  // taken after it.
  logic hclk_side_rst_n;
  logic hclk_side_active;
  logic hclk_side_active_core;
  logic core_own_rst_n;
  logic hclk_side_awaited;
  logic core_side_rst_n;

  assign hclk_side_rst_n = hrst_n & core_rst_in_hclk_n;
  assign core_own_rst_n = rst_n & hrst_in_core_n;

  always_ff @(posedge hclk) begin
    hclk_side_active <= hclk_side_rst_n;
  end

  cxe_sync_bit u_hclk_side_sync (
    .clk(clk),
    .d(hclk_side_active),
    .q(hclk_side_active_core)
  );

  always_ff @(posedge clk) begin
    if (!core_own_rst_n) begin
      hclk_side_awaited <= 1'b1;
    end else if (!hclk_side_active_core) begin
      hclk_side_awaited <= 1'b0;
    end
  end

  assign core_side_rst_n = core_own_rst_n & hclk_side_active_core & ~hclk_side_awaited;

  // CONFIGURATION REQUEST
  logic                cfg_req;
  logic                cfg_ack;
  logic                cfg_ack_hclk;
  logic                start_pending;
  logic                cfg_launch;
  logic [3:0]          rounds_limited;
  logic [CFG_BITS-1:0] cfg_held;

  assign rounds_limited = (reg_rounds > 4'd12) ? 4'd12 : reg_rounds;

  // A start written while the previous one is still crossing waits for it.
  assign cfg_launch = (reg_start | start_pending) & ~cfg_req & ~cfg_ack_hclk;

  cxe_sync_bit u_cfg_ack_sync (
    .clk(hclk),
    .d(cfg_ack),
    .q(cfg_ack_hclk)
  );

  always_ff @(posedge hclk) begin
    if (!hclk_side_rst_n) begin
      cfg_req <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      if (cfg_launch) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_hclk) begin
        cfg_req <= 1'b0;
      end
      start_pending <= (reg_start | start_pending) & ~cfg_launch;
    end
  end

  always_ff @(posedge hclk) begin
    if (cfg_launch) begin
      cfg_held <= {reg_timeout, reg_chunks, reg_op_id, reg_operation, rounds_limited, reg_rank};
    end
  end

  // CONFIGURATION CAPTURE
  logic cfg_req_core;
  logic cfg_take;

  cxe_sync_bit u_cfg_req_sync (
    .clk(clk),
    .d(cfg_req),
    .q(cfg_req_core)
  );

  // No copy is taken while this end is in reset, so an hclk reset cannot change the
  // configuration of a running operation.
  assign cfg_take = core_side_rst_n & cfg_req_core & ~cfg_ack;

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_start <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_core;
      cfg_start <= cfg_take;
    end
  end

  // The engine keeps its copy through an hclk reset, so only the core reset clears it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {cfg_timeout, cfg_chunks, cfg_op_id, cfg_operation, cfg_rounds, cfg_rank} <= '0;
    end else if (cfg_take) begin
      {cfg_timeout, cfg_chunks, cfg_op_id, cfg_operation, cfg_rounds, cfg_rank} <= cfg_held;
    end
  end

  // STATUS REQUEST
  logic                   status_req;
  logic                   status_ack;
  logic                   status_ack_core;
  logic                   status_launch;
  logic [STATUS_BITS-1:0] status_held;

  cxe_sync_bit u_status_ack_sync (
    .clk(clk),
    .d(status_ack),
    .q(status_ack_core)
  );

  assign status_launch = ~status_req & ~status_ack_core;

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      status_req <= 1'b0;
    end else if (status_launch) begin
      status_req <= 1'b1;
    end else if (status_ack_core) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_launch) begin
      status_held <= {st_cnt_lane, st_cnt_stale, st_cnt_unexp, st_cnt_crc, st_err_cause,
                      st_retired, st_lane_lock, st_aligned, st_error, st_done, st_busy};
    end
  end

  // STATUS CAPTURE
  // Just after its reset the hclk end can still see a request from before it in the
  // synchronizer, so it takes nothing until it has seen the request low.
  logic status_req_hclk;
  logic status_armed;
  logic status_take;

  cxe_sync_bit u_status_req_sync (
    .clk(hclk),
    .d(status_req),
    .q(status_req_hclk)
  );

  assign status_take = status_armed & status_req_hclk & ~status_ack;

  always_ff @(posedge hclk) begin
    if (!hclk_side_rst_n) begin
      status_armed <= 1'b0;
      status_ack <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      status_armed <= status_armed | ~status_req_hclk;
      if (status_armed) begin
        status_ack <= status_req_hclk;
      end
      status_valid <= status_valid | status_take;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hclk_side_rst_n) begin
      {status_cnt_lane, status_cnt_stale, status_cnt_unexp, status_cnt_crc, status_err_cause,
       status_retired, status_lane_lock, status_aligned, status_error, status_done,
       status_busy} <= '0;
    end else if (status_take) begin
      {status_cnt_lane, status_cnt_stale, status_cnt_unexp, status_cnt_crc, status_err_cause,
       status_retired, status_lane_lock, status_aligned, status_error, status_done,
       status_busy} <= status_held;
    end
  end

endmodule
