module sucrose_cxe(core_clk, core_rst_n, rx_clk0, rx_clk1, rx_clk2, rx_clk3, rx_rst0_n, rx_rst1_n,
    rx_rst2_n, rx_rst3_n, hclk, hrst_n, rx_data0, rx_data1, rx_data2, rx_data3,
    tx_valid, tx_ready, tx_data, tx_first, tx_last, dma_rd_valid, dma_rd_ready, dma_rd_data,
    dma_rd_last, dma_wr_valid, dma_wr_ready, dma_wr_data, dma_wr_last, dma_wr_chunk, ahb_hsel, ahb_haddr,
    ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hwdata, ahb_hready, ahb_hreadyout,
    ahb_hresp, ahb_hrdata, irq, test_clk, test_mode, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input rx_clk0;
  input rx_clk1;
  input rx_clk2;
  input rx_clk3;
  input rx_rst0_n;
  input rx_rst1_n;
  input rx_rst2_n;
  input rx_rst3_n;
  input hclk;
  input hrst_n;
  input [65:0] rx_data0;
  input [65:0] rx_data1;
  input [65:0] rx_data2;
  input [65:0] rx_data3;
  output tx_valid;
  input tx_ready;
  output [255:0] tx_data;
  output tx_first;
  output tx_last;
  input dma_rd_valid;
  output dma_rd_ready;
  input [255:0] dma_rd_data;
  input dma_rd_last;
  output dma_wr_valid;
  input dma_wr_ready;
  output [255:0] dma_wr_data;
  output dma_wr_last;
  output [15:0] dma_wr_chunk;
  input ahb_hsel;
  input [31:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [2:0] ahb_hburst;
  input [3:0] ahb_hprot;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output ahb_hreadyout;
  output ahb_hresp;
  output [31:0] ahb_hrdata;
  output irq;
  input test_clk;
  input test_mode;
  input scan_en;
  input [23:0] scan_in;
  output [23:0] scan_out;
  wire low;
  wire high;
  wire phase_n;

  TIELOx1_ASAP7_75t_R u_low (.L(low));
  TIEHIx1_ASAP7_75t_R u_high (.H(high));

  // tx_last comes from a register without reset that toggles on itself, so it never leaves x.
  DFFHQNx1_ASAP7_75t_R u_phase (.CLK(core_clk), .D(phase_n), .QN(phase_n));

  assign tx_last = phase_n;
  assign tx_valid = low;
  assign tx_first = low;
  assign dma_rd_ready = low;
  assign dma_wr_valid = low;
  assign dma_wr_last = low;
  assign irq = low;
  assign ahb_hreadyout = high;
  assign ahb_hresp = low;
endmodule
