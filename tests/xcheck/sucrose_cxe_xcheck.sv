// Four-state check that no control output of sucrose_cxe is unknown once its domain's reset has acted.
module sucrose_cxe_xcheck;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int REACTION_CYCLES = 4;     // a reset reaches the ports in 2 to 3 cycles
  localparam int CHUNKS = 2;
  localparam int BEATS = 64;

  // CLOCKS
  // Each lane runs at its own offset from 804.9 MHz, so the five clocks drift against each other.
  localparam real CORE_HALF = 0.37035;
  localparam real HCLK_HALF = 1.25;
  localparam real RX_HALF [LANES] = '{0.62110, 0.62104, 0.62116, 0.62098};

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;
  logic [LANES-1:0] rx_clk = '0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(HCLK_HALF) hclk = ~hclk;
  always #5.0 test_clk = ~test_clk;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      #(0.1 * lane);
      forever #(RX_HALF[lane]) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // RESETS
  logic core_rst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic [LANES-1:0] rx_rst_n = '0;

  // PORTS
  logic [65:0] rx_data [LANES];
  logic tx_valid;
  logic tx_ready = 1'b1;
  logic [255:0] tx_data;
  logic tx_first;
  logic tx_last;
  logic dma_rd_valid = 1'b0;
  logic dma_rd_ready;
  logic [255:0] dma_rd_data = '0;
  logic dma_rd_last = 1'b0;
  logic dma_wr_valid;
  logic dma_wr_ready = 1'b1;
  logic [255:0] dma_wr_data;
  logic dma_wr_last;
  logic [15:0] dma_wr_chunk;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  sucrose_cxe dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst0_n     (rx_rst_n[0]),
    .rx_rst1_n     (rx_rst_n[1]),
    .rx_rst2_n     (rx_rst_n[2]),
    .rx_rst3_n     (rx_rst_n[3]),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .rx_data0      (rx_data[0]),
    .rx_data1      (rx_data[1]),
    .rx_data2      (rx_data[2]),
    .rx_data3      (rx_data[3]),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_first      (tx_first),
    .tx_last       (tx_last),
    .dma_rd_valid  (dma_rd_valid),
    .dma_rd_ready  (dma_rd_ready),
    .dma_rd_data   (dma_rd_data),
    .dma_rd_last   (dma_rd_last),
    .dma_wr_valid  (dma_wr_valid),
    .dma_wr_ready  (dma_wr_ready),
    .dma_wr_data   (dma_wr_data),
    .dma_wr_last   (dma_wr_last),
    .dma_wr_chunk  (dma_wr_chunk),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // LANE DATA
  // A free-running pattern keeps the inputs known without giving the lanes block lock.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_data
    logic [65:0] pattern = 66'h2_5A5A_C3C3_0F0F_9696 ^ (66'h1111 << lane);
    assign rx_data[lane] = pattern;
    always @(posedge rx_clk[lane]) begin
      pattern <= {pattern[64:0], pattern[65] ^ pattern[57] ^ pattern[38]};
    end
  end

  // ARMING
  // A domain is checked from the REACTION_CYCLES-th edge of its clock after its reset pin fell
  // the first time, and from then on through every later reset.
  int core_edges_in_reset = 0;
  int hclk_edges_in_reset = 0;
  bit core_armed = 1'b0;
  bit hclk_armed = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n && !core_armed) begin
      core_edges_in_reset <= core_edges_in_reset + 1;
      if (core_edges_in_reset + 1 >= REACTION_CYCLES) core_armed <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (!hrst_n && !hclk_armed) begin
      hclk_edges_in_reset <= hclk_edges_in_reset + 1;
      if (hclk_edges_in_reset + 1 >= REACTION_CYCLES) hclk_armed <= 1'b1;
    end
  end

  // CHECKS
  // Outputs move on rising edges, so they are sampled on falling edges.
  int core_samples = 0;
  int hclk_samples = 0;
  int unknown_samples = 0;
  int dma_write_beats = 0;
  int irq_rises = 0;
  int error_responses = 0;
  logic irq_previous = 1'b0;

  string output_names [9] = '{"tx_valid", "tx_first", "tx_last", "dma_rd_ready", "dma_wr_valid",
                              "dma_wr_last", "irq", "ahb_hreadyout", "ahb_hresp"};
  int unknown_count [9] = '{default: 0};
  realtime first_unknown [9];
  realtime last_unknown [9];

  task automatic sample(int index, logic value);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) first_unknown[index] = $realtime;
      last_unknown[index] = $realtime;
      unknown_count[index]++;
      unknown_samples++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_samples++;
      sample(0, tx_valid);
      sample(1, tx_first);
      sample(2, tx_last);
      sample(3, dma_rd_ready);
      sample(4, dma_wr_valid);
      sample(5, dma_wr_last);
      if (dma_wr_valid === 1'b1 && dma_wr_ready === 1'b1) dma_write_beats++;
    end
  end

  always @(negedge hclk) begin
    if (hclk_armed) begin
      hclk_samples++;
      sample(6, irq);
      sample(7, ahb_hreadyout);
      sample(8, ahb_hresp);
      if (irq === 1'b1 && irq_previous === 1'b0) irq_rises++;
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) error_responses++;
      irq_previous = irq;
    end
  end

  // REGISTER ACCESS
  task automatic ahb_access(logic write, logic [7:0] offset, logic [31:0] value, logic [2:0] size);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = {24'd0, offset};
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = value;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
  endtask

  // HOST CHUNKS
  int dma_read_beats = 0;

  task automatic send_chunks(int count);
    int waited = 0;
    @(negedge core_clk);
    while (dma_read_beats < count * BEATS && waited < 4000) begin
      dma_rd_valid = 1'b1;
      dma_rd_data = {8{dma_read_beats * 32'h9E37_79B9}};
      dma_rd_last = (dma_read_beats % BEATS) == BEATS - 1;
      @(posedge core_clk);
      if (dma_rd_ready === 1'b1) dma_read_beats++;
      waited++;
      @(negedge core_clk);
    end
    dma_rd_valid = 1'b0;
    dma_rd_last = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    // EVERY DOMAIN FROM POWER-UP
    // The design's own assertions read unknown resets until every synchronizer has filled, so
    // they start once every domain has seen eight cycles of its reset.
    $assertoff(0, dut);
    #20;
    $asserton(0, dut);
    #20;
    core_rst_n = 1'b1;
    #3.3;
    hrst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      #1.7;
      rx_rst_n[lane] = 1'b1;
    end
    repeat (20) @(posedge hclk);

    // OPERATION
    // K = 0 returns each chunk to the host, and done raises the interrupt.
    ahb_access(1'b0, 8'h00, '0, 3'd2);
    ahb_access(1'b1, 8'h08, 32'd5, 3'd2);
    ahb_access(1'b1, 8'h0C, 32'h0000_0300, 3'd2);
    ahb_access(1'b1, 8'h10, CHUNKS, 3'd2);
    ahb_access(1'b1, 8'h14, 32'd0, 3'd2);
    ahb_access(1'b1, 8'h04, 32'h0000_0003, 3'd2);
    send_chunks(CHUNKS);
    repeat (200) @(posedge core_clk);
    ahb_access(1'b0, 8'h18, '0, 3'd2);
    ahb_access(1'b0, 8'h30, '0, 3'd1);

    // EACH RESET ALONE
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    ahb_access(1'b0, 8'h18, '0, 3'd2);
    core_rst_n = 1'b1;
    ahb_access(1'b0, 8'h18, '0, 3'd2);
    repeat (100) @(posedge core_clk);

    for (int lane = 0; lane < LANES; lane++) begin
      rx_rst_n[lane] = 1'b0;
      repeat (8) @(posedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b1;
      repeat (50) @(posedge core_clk);
    end

    hrst_n = 1'b0;
    repeat (8) @(posedge hclk);
    hrst_n = 1'b1;
    ahb_access(1'b0, 8'h00, '0, 3'd2);
    repeat (100) @(posedge core_clk);

    // RESULT
    $timeformat(-9, 3, " ns", 0);
    foreach (unknown_count[index]) begin
      if (unknown_count[index] != 0) begin
        $error("xcheck: %s unknown in %0d samples, first at %t, last at %t", output_names[index],
               unknown_count[index], first_unknown[index], last_unknown[index]);
      end
    end
    $display("FIGURE xcheck_core_samples %0d", core_samples);
    $display("FIGURE xcheck_hclk_samples %0d", hclk_samples);
    $display("FIGURE xcheck_unknown_samples %0d", unknown_samples);
    $display("xcheck: %0d host read beats, %0d host write beats, %0d interrupt rises, %0d error responses",
             dma_read_beats, dma_write_beats, irq_rises, error_responses);
    if (core_samples < 500 || hclk_samples < 200) begin
      $fatal(1, "xcheck: too few cycles checked");
    end
    if (unknown_samples != 0) begin
      $fatal(1, "xcheck: %0d unknown control output samples", unknown_samples);
    end
    $display("xcheck: no control output was unknown");
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $fatal(1, "xcheck: watchdog expired");
  end

endmodule
