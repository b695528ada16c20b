// Proof wrapper that flags a column marked both start and mixed by the deskew stage.
module deskew_exclusive
  import cxe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [LANES-1:0]              lane_rst_n,
  input  logic [LANES-1:0]              head_valid,
  input  logic [LANES-1:0][63:0]        head_data,
  input  block_kind_t [LANES-1:0]       head_kind,
  input  logic [LANES-1:0]              lane_locked,
  input  logic [LANES-1:0]              lock_lost,
  input  logic [LANES-1:0]              overflowed,
  input  logic [LANES-1:0]              lane_error,
  input  logic                          col_hold,
  output logic                          start_and_mixed
);

  logic [LANES-1:0]     pop;
  logic                 col_valid;
  logic [BEAT_BITS-1:0] col_data;
  logic                 col_start;
  logic                 col_mixed;
  logic                 rx_flush;
  logic                 aligned;
  logic [LANES-1:0]     lane_lock;
  logic                 lane_event;

  cxe_deskew u_deskew (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lane_rst_n  (lane_rst_n),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_kind   (head_kind),
    .lane_locked (lane_locked),
    .lock_lost   (lock_lost),
    .overflowed  (overflowed),
    .lane_error  (lane_error),
    .col_hold    (col_hold),
    .pop         (pop),
    .col_valid   (col_valid),
    .col_data    (col_data),
    .col_start   (col_start),
    .col_mixed   (col_mixed),
    .rx_flush    (rx_flush),
    .aligned     (aligned),
    .lane_lock   (lane_lock),
    .lane_event  (lane_event)
  );

  assign start_and_mixed = col_start & col_mixed;

endmodule
