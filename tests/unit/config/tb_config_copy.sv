// Unit bench of the configuration copy: START latency, register copy delay and STARTs at a reset.
`timescale 1ns/1ps
module tb_config_copy;

  // CLOCKS AND RESETS
  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic hrst_pin = 1'b0;
  logic hclk_reset_n;
  logic hrst_in_core_n;

  always #1.25 hclk = ~hclk;       // 400 MHz
  always #0.37035 clk = ~clk;      // 1.35 GHz

  cxe_reset_sync u_hclk_reset (.clk(hclk), .arst_n(hrst_pin), .test_mode(1'b0), .rst_n(hclk_reset_n));
  cxe_reset_sync u_core_reset (.clk(clk), .arst_n(hrst_pin), .test_mode(1'b0), .rst_n(hrst_in_core_n));

  // DEVICE
  logic        reg_start = 1'b0;
  logic [11:0] reg_rank = '0;
  logic        cfg_start;
  logic [11:0] cfg_rank;
  logic [3:0]  cfg_rounds;
  logic [1:0]  cfg_operation;
  logic [7:0]  cfg_op_id;
  logic [15:0] cfg_chunks;
  logic [31:0] cfg_timeout;
  logic        status_valid, status_busy, status_done, status_error;
  logic        status_done_toggle, status_error_toggle, status_aligned;
  logic [3:0]  status_lane_lock;
  logic [15:0] status_retired;
  logic [6:0]  status_err_cause;
  logic [15:0] status_cnt_crc, status_cnt_unexp, status_cnt_stale, status_cnt_lane;

  cxe_cfg_cdc dut (
    .hclk(hclk), .hrst_n(hclk_reset_n), .core_rst_in_hclk_n(1'b1),
    .reg_start(reg_start), .reg_rank(reg_rank), .reg_rounds(4'd1), .reg_operation(2'd0),
    .reg_op_id(8'h26), .reg_chunks(16'd6), .reg_timeout(32'd0),
    .status_valid(status_valid), .status_busy(status_busy), .status_done(status_done),
    .status_error(status_error), .status_done_toggle(status_done_toggle),
    .status_error_toggle(status_error_toggle), .status_aligned(status_aligned),
    .status_lane_lock(status_lane_lock), .status_retired(status_retired),
    .status_err_cause(status_err_cause), .status_cnt_crc(status_cnt_crc),
    .status_cnt_unexp(status_cnt_unexp), .status_cnt_stale(status_cnt_stale),
    .status_cnt_lane(status_cnt_lane),
    .clk(clk), .rst_n(1'b1), .hrst_in_core_n(hrst_in_core_n),
    .cfg_start(cfg_start), .cfg_rank(cfg_rank), .cfg_rounds(cfg_rounds), .cfg_operation(cfg_operation),
    .cfg_op_id(cfg_op_id), .cfg_chunks(cfg_chunks), .cfg_timeout(cfg_timeout),
    .st_busy(1'b0), .st_done(1'b0), .st_error(1'b0), .st_aligned(1'b0), .st_lane_lock(4'd0),
    .st_retired(16'd0), .st_err_cause(7'd0), .st_cnt_crc(16'd0), .st_cnt_unexp(16'd0),
    .st_cnt_stale(16'd0), .st_cnt_lane(16'd0)
  );

  int starts = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    if (cfg_start) starts++;
  end

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 10) $display("error: %s", message);
    end
  endtask

  // Whole hclk cycles from a write's data phase, rounded up.
  function automatic int hclk_cycles(realtime since);
    return int'(($realtime - since) / 2.5 + 0.999);
  endfunction

  initial begin
    realtime written;
    int latency;
    int outcome [14][3];

    repeat (10) @(posedge hclk);
    hrst_pin <= 1'b1;
    repeat (40) @(posedge hclk);

    // START LATENCY
    // A START reaches the core two to seven hclk cycles after its write, exactly once.
    for (int i = 0; i < 300; i++) begin
      repeat ($urandom_range(0, 13)) @(posedge hclk);
      starts = 0;
      reg_start <= 1'b1;
      @(posedge hclk);
      reg_start <= 1'b0;
      written = $realtime;
      while (!cfg_start && hclk_cycles(written) < 40) @(posedge clk);
      latency = hclk_cycles(written);
      check(latency >= 2 && latency <= 7, $sformatf("START reached the core after %0d hclk cycles", latency));
      repeat (20) @(posedge hclk);
      check(starts == 1, $sformatf("one START write gave %0d starts", starts));
    end

    // REGISTER COPY
    // A register write reaches the core's copy within seven hclk cycles.
    for (int i = 0; i < 300; i++) begin
      repeat ($urandom_range(0, 13)) @(posedge hclk);
      reg_rank <= reg_rank + 12'd1;
      @(posedge hclk);
      written = $realtime;
      while (cfg_rank != reg_rank && hclk_cycles(written) < 40) @(posedge clk);
      latency = hclk_cycles(written);
      check(latency <= 7, $sformatf("RANK reached the core after %0d hclk cycles", latency));
    end

    // START AT AN HCLK RESET
    // A START written less than seven cycles before hrst_n falls starts once or not at all,
    // and one written earlier starts once.
    for (int distance = 0; distance < 14; distance++) begin
      for (int i = 0; i < 200; i++) begin
        repeat ($urandom_range(0, 13)) @(posedge hclk);
        starts = 0;
        reg_start <= 1'b1;
        @(posedge hclk);
        reg_start <= 1'b0;
        repeat (distance) @(posedge hclk);
        #($urandom_range(0, 2400) / 1000.0);
        hrst_pin <= 1'b0;
        repeat (6) @(posedge hclk);
        hrst_pin <= 1'b1;
        repeat (40) @(posedge hclk);
        outcome[distance][starts > 2 ? 2 : starts]++;
        check(starts <= 1, $sformatf("a START %0d cycles before the reset gave %0d starts", distance, starts));
        if (distance >= 7) begin
          check(starts == 1, $sformatf("a START %0d cycles before the reset was lost", distance));
        end
      end
      $display("hrst_n falls %0d to %0d hclk cycles after the write: lost %0d, once %0d, more %0d",
               distance, distance + 1, outcome[distance][0], outcome[distance][1], outcome[distance][2]);
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
