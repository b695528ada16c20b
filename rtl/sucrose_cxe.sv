// Top level of the Sucrose-CXE allreduce engine.
module sucrose_cxe
  import cxe_pkg::*;
#(
  parameter int MERGE_LANES = 8
) (
  // CLOCKS AND RESETS
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   rx_clk0,
  input  logic                   rx_clk1,
  input  logic                   rx_clk2,
  input  logic                   rx_clk3,
  input  logic                   rx_rst0_n,
  input  logic                   rx_rst1_n,
  input  logic                   rx_rst2_n,
  input  logic                   rx_rst3_n,
  input  logic                   hclk,
  input  logic                   hrst_n,

  // LANES
  input  logic [65:0]            rx_data0,
  input  logic [65:0]            rx_data1,
  input  logic [65:0]            rx_data2,
  input  logic [65:0]            rx_data3,

  // TRANSMIT
  output logic                   tx_valid,
  input  logic                   tx_ready,
  output logic [BEAT_BITS-1:0]   tx_data,
  output logic                   tx_first,
  output logic                   tx_last,

  // HOST DMA
  input  logic                   dma_rd_valid,
  output logic                   dma_rd_ready,
  input  logic [BEAT_BITS-1:0]   dma_rd_data,
  input  logic                   dma_rd_last,
  output logic                   dma_wr_valid,
  input  logic                   dma_wr_ready,
  output logic [BEAT_BITS-1:0]   dma_wr_data,
  output logic                   dma_wr_last,
  output logic [CHUNK_BITS-1:0]  dma_wr_chunk,

  // REGISTER BUS
  input  logic                   ahb_hsel,
  input  logic [31:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,
  output logic                   irq,

  // TEST
  input  logic                   test_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // CLOCK ROOTS
  logic             core_clock;
  logic             hclk_clock;
  logic [LANES-1:0] lane_clock;
  logic [LANES-1:0] rx_clk_pin;

  assign rx_clk_pin = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};

  cxe_clock_mux u_core_clock_mux (
    .clk(core_clk),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .clk_out(core_clock)
  );

  cxe_clock_mux u_hclk_clock_mux (
    .clk(hclk),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .clk_out(hclk_clock)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    cxe_clock_mux u_lane_clock_mux (
      .clk(rx_clk_pin[lane]),
      .test_clk(test_clk),
      .test_mode(test_mode),
      .clk_out(lane_clock[lane])
    );
  end

  // RESET SYNCHRONIZERS
  logic             core_reset_n;
  logic             hclk_reset_n;
  logic             core_reset_in_hclk_n;
  logic             hclk_reset_in_core_n;
  logic [LANES-1:0] lane_reset_n;
  logic [LANES-1:0] core_reset_in_lane_n;
  logic [LANES-1:0] lane_reset_in_core_n;
  logic [LANES-1:0] rx_rst_pin_n;

  assign rx_rst_pin_n = {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n};

  cxe_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_n)
  );

  cxe_reset_sync u_hclk_reset_sync (
    .clk(hclk_clock),
    .arst_n(hrst_n),
    .test_mode(test_mode),
    .rst_n(hclk_reset_n)
  );

  cxe_reset_sync u_core_reset_hclk_sync (
    .clk(hclk_clock),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_in_hclk_n)
  );

  cxe_reset_sync u_hclk_reset_core_sync (
    .clk(core_clock),
    .arst_n(hrst_n),
    .test_mode(test_mode),
    .rst_n(hclk_reset_in_core_n)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    cxe_reset_sync u_lane_reset_sync (
      .clk(lane_clock[lane]),
      .arst_n(rx_rst_pin_n[lane]),
      .test_mode(test_mode),
      .rst_n(lane_reset_n[lane])
    );

    cxe_reset_sync u_core_reset_lane_sync (
      .clk(lane_clock[lane]),
      .arst_n(core_rst_n),
      .test_mode(test_mode),
      .rst_n(core_reset_in_lane_n[lane])
    );

    cxe_reset_sync u_lane_reset_core_sync (
      .clk(core_clock),
      .arst_n(rx_rst_pin_n[lane]),
      .test_mode(test_mode),
      .rst_n(lane_reset_in_core_n[lane])
    );
  end

  // RECEIVE PATH
  logic                  col_valid;
  logic [BEAT_BITS-1:0]  col_data;
  logic                  col_start;
  logic                  col_mixed;
  logic                  rx_flush;
  logic                  aligned;
  logic [LANES-1:0]      lane_lock;
  logic                  lane_event;
  logic                  col_hold;

  cxe_rx_path u_rx_path (
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .rx_rst_core_n(lane_reset_in_core_n),
    .scan_en(scan_en),
    .rx_clk(lane_clock),
    .rx_rst_n(lane_reset_n),
    .core_rst_rx_n(core_reset_in_lane_n),
    .rx_data0(rx_data0),
    .rx_data1(rx_data1),
    .rx_data2(rx_data2),
    .rx_data3(rx_data3),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_start(col_start),
    .col_mixed(col_mixed),
    .rx_flush(rx_flush),
    .aligned(aligned),
    .lane_lock(lane_lock),
    .lane_event(lane_event),
    .col_hold(col_hold)
  );

  // REGISTER FILE
  logic                  reg_start;
  logic [RANK_BITS-1:0]  reg_rank;
  logic [3:0]            reg_rounds;
  logic [1:0]            reg_operation;
  logic [7:0]            reg_op_id;
  logic [CHUNK_BITS-1:0] reg_chunks;
  logic [31:0]           reg_timeout;
  logic                  status_valid;
  logic                  status_busy;
  logic                  status_done;
  logic                  status_error;
  logic                  status_aligned;
  logic [LANES-1:0]      status_lane_lock;
  logic [CHUNK_BITS-1:0] status_retired;
  logic [ERR_CAUSES-1:0] status_err_cause;
  logic [15:0]           status_cnt_crc;
  logic [15:0]           status_cnt_unexp;
  logic [15:0]           status_cnt_stale;
  logic [15:0]           status_cnt_lane;

  cxe_ahb_regs u_ahb_regs (
    .hclk(hclk_clock),
    .rst_n(hclk_reset_n),
    .core_rst_in_hclk_n(core_reset_in_hclk_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .reg_start(reg_start),
    .reg_rank(reg_rank),
    .reg_rounds(reg_rounds),
    .reg_operation(reg_operation),
    .reg_op_id(reg_op_id),
    .reg_chunks(reg_chunks),
    .reg_timeout(reg_timeout),
    .status_valid(status_valid),
    .status_busy(status_busy),
    .status_done(status_done),
    .status_error(status_error),
    .status_aligned(status_aligned),
    .status_lane_lock(status_lane_lock),
    .status_retired(status_retired),
    .status_err_cause(status_err_cause),
    .status_cnt_crc(status_cnt_crc),
    .status_cnt_unexp(status_cnt_unexp),
    .status_cnt_stale(status_cnt_stale),
    .status_cnt_lane(status_cnt_lane)
  );

  // CONFIGURATION CROSSING
  logic                  cfg_start;
  logic [RANK_BITS-1:0]  cfg_rank;
  logic [3:0]            cfg_rounds;
  logic [1:0]            cfg_operation;
  logic [7:0]            cfg_op_id;
  logic [CHUNK_BITS-1:0] cfg_chunks;
  logic [31:0]           cfg_timeout;
  logic                  st_busy;
  logic                  st_done;
  logic                  st_error;
  logic                  st_aligned;
  logic [LANES-1:0]      st_lane_lock;
  logic [CHUNK_BITS-1:0] st_retired;
  logic [ERR_CAUSES-1:0] st_err_cause;
  logic [15:0]           st_cnt_crc;
  logic [15:0]           st_cnt_unexp;
  logic [15:0]           st_cnt_stale;
  logic [15:0]           st_cnt_lane;

  cxe_cfg_cdc u_cfg_cdc (
    .hclk(hclk_clock),
    .hrst_n(hclk_reset_n),
    .core_rst_in_hclk_n(core_reset_in_hclk_n),
    .reg_start(reg_start),
    .reg_rank(reg_rank),
    .reg_rounds(reg_rounds),
    .reg_operation(reg_operation),
    .reg_op_id(reg_op_id),
    .reg_chunks(reg_chunks),
    .reg_timeout(reg_timeout),
    .status_valid(status_valid),
    .status_busy(status_busy),
    .status_done(status_done),
    .status_error(status_error),
    .status_aligned(status_aligned),
    .status_lane_lock(status_lane_lock),
    .status_retired(status_retired),
    .status_err_cause(status_err_cause),
    .status_cnt_crc(status_cnt_crc),
    .status_cnt_unexp(status_cnt_unexp),
    .status_cnt_stale(status_cnt_stale),
    .status_cnt_lane(status_cnt_lane),
    .clk(core_clock),
    .rst_n(core_reset_n),
    .hrst_in_core_n(hclk_reset_in_core_n),
    .cfg_start(cfg_start),
    .cfg_rank(cfg_rank),
    .cfg_rounds(cfg_rounds),
    .cfg_operation(cfg_operation),
    .cfg_op_id(cfg_op_id),
    .cfg_chunks(cfg_chunks),
    .cfg_timeout(cfg_timeout),
    .st_busy(st_busy),
    .st_done(st_done),
    .st_error(st_error),
    .st_aligned(st_aligned),
    .st_lane_lock(st_lane_lock),
    .st_retired(st_retired),
    .st_err_cause(st_err_cause),
    .st_cnt_crc(st_cnt_crc),
    .st_cnt_unexp(st_cnt_unexp),
    .st_cnt_stale(st_cnt_stale),
    .st_cnt_lane(st_cnt_lane)
  );

  // ENGINE
  cxe_engine #(
    .MERGE_LANES(MERGE_LANES)
  ) u_engine (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_start(col_start),
    .col_mixed(col_mixed),
    .rx_flush(rx_flush),
    .aligned(aligned),
    .lane_lock(lane_lock),
    .lane_event(lane_event),
    .col_hold(col_hold),
    .cfg_start(cfg_start),
    .cfg_rank(cfg_rank),
    .cfg_rounds(cfg_rounds),
    .cfg_operation(cfg_operation),
    .cfg_op_id(cfg_op_id),
    .cfg_chunks(cfg_chunks),
    .cfg_timeout(cfg_timeout),
    .st_busy(st_busy),
    .st_done(st_done),
    .st_error(st_error),
    .st_aligned(st_aligned),
    .st_lane_lock(st_lane_lock),
    .st_retired(st_retired),
    .st_err_cause(st_err_cause),
    .st_cnt_crc(st_cnt_crc),
    .st_cnt_unexp(st_cnt_unexp),
    .st_cnt_stale(st_cnt_stale),
    .st_cnt_lane(st_cnt_lane),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .tx_first(tx_first),
    .tx_last(tx_last),
    .dma_rd_valid(dma_rd_valid),
    .dma_rd_ready(dma_rd_ready),
    .dma_rd_data(dma_rd_data),
    .dma_rd_last(dma_rd_last),
    .dma_wr_valid(dma_wr_valid),
    .dma_wr_ready(dma_wr_ready),
    .dma_wr_data(dma_wr_data),
    .dma_wr_last(dma_wr_last),
    .dma_wr_chunk(dma_wr_chunk)
  );

  // SCAN
  // The chains are stitched into the netlist after synthesis, which rewires these ports.
  assign scan_out = '0;

endmodule
