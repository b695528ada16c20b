// Scan shift through every chain of the stitched sucrose_cxe netlist.
module scan_shift_tb #(
  parameter int CHAINS = 24
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MARGIN = 256;            // shifts checked beyond the longest chain

  // CHAIN TABLE
  logic [16:0] table_words [CHAINS];
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest = 0;
  int flops = 0;

  // PORTS
  logic test_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic tx_valid;
  logic [255:0] tx_data;
  logic tx_first;
  logic tx_last;
  logic dma_rd_ready;
  logic dma_wr_valid;
  logic [255:0] dma_wr_data;
  logic dma_wr_last;
  logic [15:0] dma_wr_chunk;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;

  always #5.0 test_clk = ~test_clk;

  // Functional clocks stand still and every reset pin is held asserted: in test mode neither
  // may reach the chains.
  sucrose_cxe dut (
    .core_clk      (1'b0),
    .core_rst_n    (1'b0),
    .rx_clk0       (1'b0),
    .rx_clk1       (1'b0),
    .rx_clk2       (1'b0),
    .rx_clk3       (1'b0),
    .rx_rst0_n     (1'b0),
    .rx_rst1_n     (1'b0),
    .rx_rst2_n     (1'b0),
    .rx_rst3_n     (1'b0),
    .hclk          (1'b0),
    .hrst_n        (1'b0),
    .rx_data0      (66'd0),
    .rx_data1      (66'd0),
    .rx_data2      (66'd0),
    .rx_data3      (66'd0),
    .tx_valid      (tx_valid),
    .tx_ready      (1'b0),
    .tx_data       (tx_data),
    .tx_first      (tx_first),
    .tx_last       (tx_last),
    .dma_rd_valid  (1'b0),
    .dma_rd_ready  (dma_rd_ready),
    .dma_rd_data   (256'd0),
    .dma_rd_last   (1'b0),
    .dma_wr_valid  (dma_wr_valid),
    .dma_wr_ready  (1'b0),
    .dma_wr_data   (dma_wr_data),
    .dma_wr_last   (dma_wr_last),
    .dma_wr_chunk  (dma_wr_chunk),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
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

  // SHIFT AND COMPARE
  // After rising edge t, scan_out of a chain of length L shows the bit that was at scan_in
  // for edge t - L + 1, inverted if the chain inverts.
  initial begin
    string table_file;
    logic [31:0] state [CHAINS];
    bit sent [CHAINS][$];
    int shifts;
    int mismatches;
    int unknown;
    int checked;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift: no +chains=FILE given");
    end
    for (int chain = 0; chain < CHAINS; chain++) table_words[chain] = 'x;
    $readmemh(table_file, table_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[chain]) || table_words[chain][15:0] == 0) begin
        $fatal(1, "scan_shift: no length for chain %0d in %s", chain, table_file);
      end
      length[chain] = table_words[chain][15:0];
      inverts[chain] = table_words[chain][16];
      flops += length[chain];
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'hACE1_0000 + 32'h0101 * (chain + 1);
    end
    shifts = longest + MARGIN;
    mismatches = 0;
    unknown = 0;
    checked = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = state[chain][0];
      sent[chain].push_back(state[chain][0]);
    end
    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      @(posedge test_clk);
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int first = edge_index - length[chain] + 1;
        if (first >= 0) begin
          automatic logic expected = sent[chain][first] ^ inverts[chain];
          checked++;
          if ($isunknown(scan_out[chain])) begin
            unknown++;
            if (unknown + mismatches <= 20) begin
              $error("scan_shift: chain %0d gives %b after %0d shifts", chain, scan_out[chain], edge_index + 1);
            end
          end else if (scan_out[chain] !== expected) begin
            mismatches++;
            if (unknown + mismatches <= 20) begin
              $error("scan_shift: chain %0d gives %b after %0d shifts, %b expected", chain, scan_out[chain],
                     edge_index + 1, expected);
            end
          end
        end
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
    end

    // RESULT
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_flops %0d", flops);
    $display("FIGURE scan_longest_chain %0d", longest);
    $display("FIGURE scan_bits_checked %0d", checked);
    $display("FIGURE scan_bad_bits %0d", mismatches + unknown);
    if (mismatches + unknown != 0) begin
      $fatal(1, "scan_shift: %0d wrong and %0d unknown bits at scan_out", mismatches, unknown);
    end
    if (checked != CHAINS * shifts - flops + CHAINS) begin
      $fatal(1, "scan_shift: %0d bits checked, %0d expected", checked, CHAINS * shifts - flops + CHAINS);
    end
    $display("scan_shift: every chain shifts its length with the data the report gives");
    $finish;
  end

  // WATCHDOG
  initial begin
    #50ms;
    $fatal(1, "scan_shift: watchdog expired");
  end

endmodule
