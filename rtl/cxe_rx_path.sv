// Receive path: four lane front ends, their elastic buffers and the deskew.
module cxe_rx_path
  import cxe_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic [LANES-1:0]        rx_rst_core_n,   // lane resets seen in core_clk
  input  logic                    scan_en,
  input  logic [LANES-1:0]        rx_clk,
  input  logic [LANES-1:0]        rx_rst_n,
  input  logic [LANES-1:0]        core_rst_rx_n,   // core reset seen in each rx_clk
  input  logic [65:0]             rx_data0,
  input  logic [65:0]             rx_data1,
  input  logic [65:0]             rx_data2,
  input  logic [65:0]             rx_data3,
  output logic                    col_valid,
  output logic [BEAT_BITS-1:0]    col_data,
  output logic                    col_start,
  output logic                    col_mixed,
  output logic                    rx_flush,
  output logic                    aligned,
  output logic [LANES-1:0]        lane_lock,
  output logic                    lane_event,
  input  logic                    col_hold
);

  logic [LANES-1:0][65:0] rx_data;

  assign rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};

  // LANE TO CORE
  logic [LANES-1:0]                               ram_we;
  logic [LANES-1:0][5:0]                          ram_waddr;
  logic [LANES-1:0][63:0]                         ram_wdata;
  logic [LANES-1:0]                               ram_re;
  logic [LANES-1:0][5:0]                          ram_raddr;
  logic [LANES-1:0][63:0]                         ram_rdata;
  block_kind_t [LANES-1:0][ELASTIC_DEPTH-1:0]     kinds;
  logic [LANES-1:0][GRAY_BITS-1:0]                write_gray;
  logic [LANES-1:0][GRAY_BITS-1:0]                read_gray;
  logic [LANES-1:0]                               flush_request;
  logic [LANES-1:0]                               flush_ack;
  logic [LANES-1:0]                               overflow;
  logic [LANES-1:0]                               locked;
  logic [LANES-1:0]                               error_toggle;

  // CORE SIDE OF EACH LANE
  logic [LANES-1:0]                               read_rst_n;
  logic [LANES-1:0]                               pop;
  logic [LANES-1:0]                               head_valid;
  logic [LANES-1:0][63:0]                         head_data;
  block_kind_t [LANES-1:0]                        head_kind;
  logic [LANES-1:0]                               lane_locked;
  logic [LANES-1:0]                               lock_lost;
  logic [LANES-1:0]                               overflowed;
  logic [LANES-1:0]                               lane_error;

  assign read_rst_n = {LANES{core_rst_n}} & rx_rst_core_n;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    cxe_lane_rx u_lane (
      .clk           (rx_clk[lane]),
      .rst_n         (rx_rst_n[lane]),
      .core_rst_n    (core_rst_rx_n[lane]),
      .rx_data       (rx_data[lane]),
      .read_gray     (read_gray[lane]),
      .flush_request (flush_request[lane]),
      .ram_we        (ram_we[lane]),
      .ram_waddr     (ram_waddr[lane]),
      .ram_wdata     (ram_wdata[lane]),
      .kinds         (kinds[lane]),
      .write_gray    (write_gray[lane]),
      .flush_ack     (flush_ack[lane]),
      .overflow      (overflow[lane]),
      .locked        (locked[lane]),
      .error_toggle  (error_toggle[lane])
    );

    cxe_elastic_ram u_ram (
      .test_enable (scan_en),
      .wclk        (rx_clk[lane]),
      .we          (ram_we[lane]),
      .waddr       (ram_waddr[lane]),
      .wdata       (ram_wdata[lane]),
      .rclk        (core_clk),
      .re          (ram_re[lane]),
      .raddr       (ram_raddr[lane]),
      .rdata       (ram_rdata[lane])
    );

    cxe_elastic_read u_read (
      .clk           (core_clk),
      .rst_n         (read_rst_n[lane]),
      .scan_en       (scan_en),
      .write_gray    (write_gray[lane]),
      .flush_ack     (flush_ack[lane]),
      .overflow      (overflow[lane]),
      .locked        (locked[lane]),
      .error_toggle  (error_toggle[lane]),
      .kinds         (kinds[lane]),
      .ram_re        (ram_re[lane]),
      .ram_raddr     (ram_raddr[lane]),
      .ram_rdata     (ram_rdata[lane]),
      .read_gray     (read_gray[lane]),
      .flush_request (flush_request[lane]),
      .flush         (rx_flush),
      .pop           (pop[lane]),
      .head_valid    (head_valid[lane]),
      .head_data     (head_data[lane]),
      .head_kind     (head_kind[lane]),
      .lane_locked   (lane_locked[lane]),
      .lock_lost     (lock_lost[lane]),
      .overflowed    (overflowed[lane]),
      .lane_error    (lane_error[lane])
    );

  end

  // DESKEW AND MERGE
  cxe_deskew u_deskew (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .lane_rst_n  (rx_rst_core_n),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_kind   (head_kind),
    .lane_locked (lane_locked),
    .lock_lost   (lock_lost),
    .overflowed  (overflowed),
    .lane_error  (lane_error),
    .col_hold      (col_hold),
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

endmodule
