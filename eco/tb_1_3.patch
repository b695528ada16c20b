--- a/design.json
+++ b/design.json
@@ -126,9 +126,9 @@
       "+test=workload",
       "+test=latency",
       "+test=reset_core",
-      "+test=reset_hclk",
+      "+test=reset_hclk,reset_hclk_first_cycle,reset_hclk_early_error",
       "+test=reset_lanes",
-      "+test=errors_link",
+      "+test=errors_link,timeout_boundary,timeout_next_round,stop_status",
       "+test=errors_frame",
       "+test=back_to_back",
       "+test=rounds",
--- a/tb/cxe_tb_pkg.sv
+++ b/tb/cxe_tb_pkg.sv
@@ -40,7 +40,7 @@
   localparam logic [7:0] REG_CNT_STALE = 8'h28;
   localparam logic [7:0] REG_CNT_LANE = 8'h2C;
   localparam logic [7:0] REG_IRQ_STATUS = 8'h30;
-  localparam logic [31:0] ID_VALUE = 32'h5C3E_0002;
+  localparam logic [31:0] ID_VALUE = 32'h5C3E_0003;
 
   // ERROR CAUSES
   localparam int CAUSE_CRC = 0;
--- a/tb/sucrose_cxe_tb.sv
+++ b/tb/sucrose_cxe_tb.sv
@@ -3,6 +3,7 @@
 
   // RUN SETTINGS
   string test_name;
+  string test_names [$];
   real core_period = 0.7407;
   real hclk_period = 2.5;
   real link_period = 1.0 / 0.8049;
@@ -365,6 +366,7 @@
   logic [31:0] item_crc;
   bit link_hold = 1'b0;
   int link_gap_percent = 0;
+  int link_pause = 0;               // idle columns before the next item
 
   int stale_flood = 0;
   link_item_t stale_flood_item;
@@ -427,6 +429,9 @@
       pending_valid = 1'b0;
     end else if (link_hold) begin
       return;
+    end else if (link_pause > 0) begin
+      link_pause--;
+      return;
     end else if (grant_tail != grant_head) begin
       item = grant_queue[grant_head % ITEM_QUEUE];
       grant_head++;
@@ -3461,6 +3466,353 @@
     check_counters(0, 0, 0, 0, 0, "grants of the next operation");
   endtask
 
+  // TIMEOUT ON THE NEXT ROUND'S PARTNER
+  // Rank 0 pairs with rank 1 in round 0 and with rank 2 in round 1. Rank 2 sends neither grant
+  // nor frame, so after the round-0 partner frame the chunk waits only for its round-1 grant.
+  task automatic run_timeout_next_round();
+    int record;
+    int rises;
+    real trailer_at;
+    real cycles;
+    record = next_record();
+    prepare_op(record, "small", next_op_id, 1);
+    next_op_id++;
+    op_rank[record] = 0;
+    remote_grant_withhold[record][0][1] = 1'b1;
+    remote_withhold[record][0][1] = 1'b1;
+    program_op(record, 3000, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    rises = irq_rises;
+    expect_error(CAUSE_TIMEOUT, 6000.0, "round-1 partner without its grant");
+    if (engine_grant_at[record][0][1] < 0.0 || remote_trailer_at[record][0][0] < 0.0) begin
+      fail("timeout case not reached: no round-1 grant sent or no round-0 partner frame in");
+    end
+    trailer_at = remote_trailer_at[record][0][0];
+    if (irq_rises != rises) begin
+      cycles = (irq_rise_at - trailer_at) / core_period;
+      note($sformatf("error interrupt %0.1f cycles after the round-0 partner frame", cycles));
+      if (irq_rise_at < trailer_at + 3000.0 * core_period
+          || irq_rise_at > trailer_at + 3050.0 * core_period + 40.0 * hclk_period) begin
+        fail($sformatf("timeout fired %0.1f cycles after the last good frame, TIMEOUT is 3000", cycles));
+      end
+    end
+    check_counters(0, 0, 0, 0, 0, "round-1 partner without its grant");
+  endtask
+
+  // STOPS WITH A PARTNER FRAME OPEN
+  // The link holds the partner frame of chunk 0 in its payload, so that the frame is open at
+  // the parser when a host read framing error on chunk 1 stops the operation. The fault that
+  // follows in that frame must leave ERR_CAUSE, CNT_CRC and CNT_UNEXP as the stop left them.
+  task automatic stop_with_frame_open(logic [3:0] inject, int lane, int stale, string what);
+    int record;
+    real deadline;
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    remote_inject[record][0][0] = inject;
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    host_limit = 1;
+    remote_begin(record);
+    deadline = $realtime + 3000.0;
+    while (!(item_active && item.kind == ITEM_DATA && item.op_id == op_id[record] && item_beat >= 12)) begin
+      step_until(deadline, {what, ": partner frame of chunk 0 in its payload"});
+    end
+    link_gap_percent = 100;
+    link_hold = 1'b1;
+    wait_core(60);
+    read_counters(counters);
+    note($sformatf("%s: partner frame held after %0d payload beats; chunk 1 offered with a short last beat", what,
+                   item_beat - 1));
+    arm_error();
+    host_last_at = 1;
+    host_limit = 2;
+    while (irq_rises == error_baseline) begin
+      step_until(deadline, {what, ": stop on the host read framing error"});
+    end
+    if (lane >= 0) begin
+      lane_corrupt[lane] = 32;
+      while (lane_corrupt[lane] > 0) begin
+        @(posedge core_clk);
+      end
+    end
+    link_gap_percent = 0;
+    expect_error(CAUSE_DMA, 3000.0, what);
+
+    // The status refresh lags the core by up to 30 hclk cycles.
+    wait_link_quiet(100);
+    wait_hclk(40);
+    reg_expect(REG_ERR_CAUSE, 32'h7F, 32'h40, {what, ": ERR_CAUSE after the fault in the open frame"});
+    check_counters(0, 0, stale, lane >= 0 ? 16 : 0, lane >= 0 ? 16 : 0, what);
+  endtask
+
+  // A start after a stop clears STATUS.ERROR and ERR_CAUSE, and its operation runs to done.
+  task automatic start_after_stop(string what);
+    int record;
+    start_op("ops_fsum", -1, 0, record);
+    wait_status(32'h7, 32'h1, 45, {what, ": BUSY without ERROR"});
+    reg_expect(REG_ERR_CAUSE, 32'h7F, 32'h0, {what, ": ERR_CAUSE"});
+    finish_op(record, 20000.0);
+  endtask
+
+  // UNEXPECTED FRAMES AFTER A STOP
+  // The operation stops on a host read framing error with no partner traffic. A frame of an
+  // unknown type and a data frame of a later id follow. The parser classes both as unexpected
+  // whether or not the operation runs, so only the stop keeps them out of ERR_CAUSE and CNT_UNEXP.
+  task automatic stop_then_unexpected(string what);
+    int record;
+    link_item_t entry;
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    host_limit = 1;
+    arm_error();
+    host_last_at = 10;
+    expect_error(CAUSE_DMA, 3000.0, what);
+    check_counters(0, 0, 0, 0, 0, {what, ": the stop"});
+
+    // The unknown type holds the link until it is released here.
+    entry = remote_item(record, ITEM_DATA, 1, 0);
+    entry.inject = INJECT_UNKNOWN_TYPE;
+    entry.tracked = 1'b0;
+    push_item(entry);
+    wait_link_quiet(0);
+    link_hold = 1'b0;
+    entry = remote_item(record, ITEM_DATA, 1, 0);
+    entry.op_id = op_id[record] + 8'd1;
+    entry.tracked = 1'b0;
+    push_item(entry);
+    wait_link_quiet(100);
+
+    wait_hclk(40);
+    reg_expect(REG_ERR_CAUSE, 32'hFFFF_FFFF, 32'h40, {what, ": ERR_CAUSE after the unexpected frames"});
+    check_counters(0, 0, 0, 0, 0, what);
+  endtask
+
+  task automatic run_stop_status();
+    tx_ready_mode = READY_RANDOM;
+    dma_wr_mode = WRITE_RANDOM;
+    read_counters(counters);
+
+    stop_with_frame_open(INJECT_TRUNCATE, -1, 1, "truncation after a stop");
+    start_after_stop("start after a stop with a truncated frame");
+    stop_with_frame_open(INJECT_BAD_CRC, -1, 0, "bad trailer after a stop");
+    start_after_stop("start after a stop with a bad trailer");
+    stop_then_unexpected("unexpected frames after a stop");
+
+    // The lanes realign only at the next marker column, so this case comes last.
+    stop_with_frame_open(INJECT_NONE, 2, 0, "lost lock after a stop");
+  endtask
+
+  // HCLK RESET AGAINST AN ERROR RESPONSE
+  // The first flop of the synchronizer asserts at once and two plain flops follow it, so the
+  // synchronized reset asserts at the second rising edge after the pin falls. A transfer of
+  // size 0 is offered near that edge with a done interrupt pending, and the ports are sampled
+  // in every cycle from the one in which the pin falls.
+  localparam int RESET_SAMPLES = 12;
+  localparam int RESET_FIRST_CYCLE = 2;
+
+  logic reset_ready [RESET_SAMPLES];
+  logic reset_response [RESET_SAMPLES];
+  logic reset_irq [RESET_SAMPLES];
+
+  function automatic string reset_sample(int cycle);
+    return $sformatf("hreadyout %b, hresp %b and irq %b in cycle %0d of the hclk reset", reset_ready[cycle],
+                     reset_response[cycle], reset_irq[cycle], cycle - RESET_FIRST_CYCLE);
+  endfunction
+
+  // The address phase is driven in sample address_cycle and taken at the next rising edge.
+  task automatic reset_hclk_with_transfer(int address_cycle, string what);
+    int record;
+    bit done;
+    start_op("k0_special", 1, 0, record);
+    wait_until_retired(record, 5000.0, done);
+    if (!done) begin
+      fail("the operation before the hclk reset did not finish");
+      finish_run();
+    end
+    wait_status(32'h7, 32'h2, 45, "DONE before the hclk reset");
+    wait_hclk(4);
+    if (irq !== 1'b1) begin
+      fail("irq is not high after DONE");
+    end
+    engine_running = 1'b0;
+
+    note(what);
+    @(posedge hclk);
+    #(hclk_period * 0.3);
+    hrst_n = 1'b0;
+    irq_allowed = 1'b0;
+    for (int cycle = 0; cycle < RESET_SAMPLES; cycle++) begin
+      @(negedge hclk);
+      reset_ready[cycle] = ahb_hreadyout;
+      reset_response[cycle] = ahb_hresp;
+      reset_irq[cycle] = irq;
+      if (cycle == address_cycle) begin
+        ahb_address(1'b0, {24'd0, REG_ID}, 3'd0);
+      end else if (cycle == address_cycle + 1) begin
+        ahb_htrans = 2'b00;
+        ahb_hsel = 1'b0;
+        ahb_hsize = 3'd2;
+      end
+    end
+    #(hclk_period * 0.1);
+    hrst_n = 1'b1;
+
+    // AHB-Lite response rules
+    for (int cycle = 0; cycle < RESET_SAMPLES; cycle++) begin
+      if (reset_ready[cycle] === 1'b0 && reset_response[cycle] !== 1'b1) begin
+        fail({"wait state: ", reset_sample(cycle)});
+      end
+      if (reset_ready[cycle] === 1'b0 && reset_response[cycle] === 1'b1 && cycle + 1 < RESET_SAMPLES
+          && (reset_ready[cycle+1] !== 1'b1 || reset_response[cycle+1] !== 1'b1)) begin
+        fail($sformatf("ERROR response without its second cycle: %s, then hreadyout %b and hresp %b",
+                       reset_sample(cycle), reset_ready[cycle+1], reset_response[cycle+1]));
+      end
+      if (reset_ready[cycle] === 1'b1 && reset_response[cycle] === 1'b1
+          && (cycle == 0 || reset_ready[cycle-1] !== 1'b0 || reset_response[cycle-1] !== 1'b1)) begin
+        fail({"second cycle of an ERROR response without its first: ", reset_sample(cycle)});
+      end
+    end
+  endtask
+
+  // The register file is back at its reset values, and the core still shows DONE.
+  task automatic reset_hclk_state();
+    wait_hclk(6);
+    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the hclk reset");
+    foreach (hclk_side_registers[index]) begin
+      reg_expect(hclk_side_registers[index], 32'hFFFF_FFFF, 32'h0, "register after the hclk reset");
+    end
+    reg_expect(REG_CTRL, 32'h6, 32'h0, "CTRL interrupt enables after the hclk reset");
+    wait_status(32'hFFFF_0007, 32'h0001_0002, 45, "STATUS still DONE after the hclk reset");
+    if (irq !== 1'b0) begin
+      fail("irq is high after the hclk reset");
+    end
+  endtask
+
+  // transfer taken as the reset acts
+  task automatic run_reset_hclk_first_cycle();
+    reset_hclk_with_transfer(RESET_FIRST_CYCLE - 1, "hclk reset with a transfer of size 0 taken as it acts");
+    for (int cycle = RESET_FIRST_CYCLE; cycle < RESET_SAMPLES; cycle++) begin
+      if (reset_ready[cycle] !== 1'b1 || reset_response[cycle] !== 1'b0 || reset_irq[cycle] !== 1'b0) begin
+        fail({reset_sample(cycle), ", expected hreadyout 1, hresp 0 and irq 0"});
+      end
+    end
+    reset_hclk_state();
+  endtask
+
+  // The transfer is taken one cycle earlier, so the first cycle of its ERROR response is the last
+  // cycle before the reset. The second cycle must still follow in the first reset cycle.
+  task automatic run_reset_hclk_early_error();
+    logic ready;
+    logic response;
+    reset_hclk_with_transfer(RESET_FIRST_CYCLE - 2, "hclk reset in the first cycle of an ERROR response");
+    for (int cycle = 0; cycle < RESET_SAMPLES; cycle++) begin
+      ready = cycle != RESET_FIRST_CYCLE - 1;
+      response = cycle == RESET_FIRST_CYCLE - 1 || cycle == RESET_FIRST_CYCLE;
+      if (reset_ready[cycle] !== ready || reset_response[cycle] !== response) begin
+        fail($sformatf("%s, expected hreadyout %b and hresp %b", reset_sample(cycle), ready, response));
+      end
+      if (cycle >= RESET_FIRST_CYCLE && reset_irq[cycle] !== 1'b0) begin
+        fail({reset_sample(cycle), ", expected irq 0"});
+      end
+    end
+    reset_hclk_state();
+  endtask
+
+  // TIMEOUT AGAINST A PARTNER FRAME
+  // K = 1 with two chunks. The partner frame of chunk 0 restarts the timer last, and the
+  // partner frame of chunk 1 follows it after the given number of idle columns, so that the
+  // timer expires about where the timeout puts it in the second frame. The operation then
+  // either stops on the timeout alone or, when the frame restarts the timer first, finishes.
+  task automatic timeout_attempt(int gap, int timeout, string what, output bit stopped);
+    int record;
+    real deadline;
+    logic [31:0] status;
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    remote_withhold[record][1][0] = 1'b1;
+    program_op(record, 32'(timeout), -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    deadline = $realtime + 3000.0;
+    while (!(item_active && item.kind == ITEM_DATA && item.op_id == op_id[record] && item.chunk == 0)) begin
+      step_until(deadline, {what, ": partner frame of chunk 0"});
+    end
+    link_pause = gap;
+    remote_frame_queued[record][1][0] = 1'b1;
+    remote_trailer_lanes[record][1][0] = 0;
+    push_item(remote_item(record, ITEM_DATA, 1, 0));
+    arm_error();
+    while (irq_rises == error_baseline && retired_count < 2) begin
+      step_until(deadline, {what, ": stop or done"});
+    end
+    if (engine_grant_at[record][1][0] < 0.0 || engine_grant_at[record][1][0] > remote_trailer_at[record][0][0]) begin
+      fail($sformatf("%s: the engine's grant for chunk 1 came after the partner frame of chunk 0", what));
+    end
+    stopped = irq_rises != error_baseline;
+    if (stopped) begin
+      expect_error(CAUSE_TIMEOUT, 1000.0, what);
+      wait_link_quiet(100);
+      wait_hclk(40);
+      reg_expect(REG_ERR_CAUSE, 32'h7F, 32'h10, {what, ": ERR_CAUSE once the partner frame has passed"});
+      reg_read(REG_STATUS, status);
+      if (status[2:1] !== 2'b10 || status[31:16] !== 16'(retired_count)) begin
+        fail($sformatf("%s: STATUS reads %08h with %0d chunks retired", what, status, retired_count));
+      end
+      check_counters(0, 0, 0, 0, 0, what);
+    end else begin
+      error_expected = 1'b0;
+      finish_op(record, 2000.0);
+      check_counters(0, 0, 0, 0, 0, what);
+    end
+  endtask
+
+  // 189 columns are 317.01 core cycles, so the header of the second frame reaches the parser
+  // 317 cycles after the trailer of the first in nearly every phase of the lane clocks. The
+  // timer expires TIMEOUT + 3 cycles after that trailer, so TIMEOUT 314 sets ERROR in the cycle
+  // in which the header is accepted, and 315 covers a header one cycle late. The trailer of the
+  // second frame restarts the timer 111 cycles after its header, so there TIMEOUT 425 expires in
+  // the same cycle, and 424 to 427 cover a cycle either way on both sides of the boundary.
+  localparam int BOUNDARY_GAP = 188;
+
+  task automatic run_timeout_boundary();
+    bit stopped;
+    int stops;
+    int finishes;
+    // A marker column between the two frames of an attempt would move the header by a column.
+    while (marker_distance() < 4000) begin
+      @(posedge core_clk);
+    end
+    read_counters(counters);
+
+    // expiry on the header
+    for (int timeout = 314; timeout <= 315; timeout++) begin
+      timeout_attempt(BOUNDARY_GAP, timeout, $sformatf("header as the timer expires, TIMEOUT %0d", timeout), stopped);
+      if (!stopped) begin
+        fail($sformatf("TIMEOUT %0d: the operation finished, so the expiry did not reach the header", timeout));
+      end
+    end
+
+    // expiry on the trailer
+    stops = 0;
+    finishes = 0;
+    for (int timeout = 424; timeout <= 427; timeout++) begin
+      timeout_attempt(BOUNDARY_GAP, timeout, $sformatf("good frame as the timer expires, TIMEOUT %0d", timeout),
+                      stopped);
+      stops += int'(stopped);
+      finishes += int'(!stopped);
+    end
+    note($sformatf("TIMEOUT 424 to 427: %0d stops and %0d finished operations", stops, finishes));
+    if (stops == 0 || finishes == 0) begin
+      fail("the timeouts did not reach both sides of the restart by the second frame");
+    end
+  endtask
+
   // SETTINGS
   function automatic logic [31:0] name_seed(string name);
     logic [31:0] seed;
@@ -3474,9 +3826,20 @@
   task automatic configure();
     real period;
     int seed;
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
+    string tests;
+    int from;
+    if (!$value$plusargs("test=%s", tests)) begin
+      tests = "workload";
+    end
+    // A run may chain tests, separated by commas. The first one gives the seed and the settings.
+    from = 0;
+    for (int index = 0; index <= tests.len(); index++) begin
+      if (index == tests.len() || tests.getc(index) == ",") begin
+        test_names.push_back(tests.substr(from, index - 1));
+        from = index + 1;
+      end
     end
+    test_name = test_names[0];
     verbose = $test$plusargs("verbose");
     if ($value$plusargs("period_ns=%f", period)) begin
       core_period = period;
@@ -3519,25 +3882,50 @@
                    lane_offset[0], lane_offset[1], lane_offset[2], lane_offset[3]));
   endtask
 
+  // Tests change only these, so a chained test starts from them again.
+  task automatic restore_settings();
+    tx_ready_mode = READY_CREDIT;
+    dma_wr_mode = WRITE_ALWAYS;
+    set_gaps(0, 0);
+    toggle_check = 1'b0;
+    remote_ahead = 1'b0;
+    remote_round_lag = 0.0;
+    remote_latency_mode = 1'b0;
+    remote_grant_mirror = 1'b0;
+    host_serial = 1'b0;
+  endtask
+
   initial begin
     configure();
     set_gaps(0, 0);
     power_on();
-    case (test_name)
-      "workload": run_workload();
-      "latency": run_latency();
-      "reset_core": run_reset_core();
-      "reset_hclk": run_reset_hclk();
-      "reset_lanes": run_reset_lanes();
-      "errors_link": run_errors_link();
-      "errors_frame": run_errors_frame();
-      "back_to_back": run_back_to_back();
-      "rounds": run_rounds();
-      "operations": run_operations();
-      "skew_window": run_skew_window();
-      "protocol": run_protocol();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (test_names[index]) begin
+      if (index > 0) begin
+        restore_settings();
+        test_name = test_names[index];
+        note($sformatf("test %s follows in the same run", test_name));
+      end
+      case (test_name)
+        "workload": run_workload();
+        "latency": run_latency();
+        "reset_core": run_reset_core();
+        "reset_hclk": run_reset_hclk();
+        "reset_lanes": run_reset_lanes();
+        "errors_link": run_errors_link();
+        "errors_frame": run_errors_frame();
+        "back_to_back": run_back_to_back();
+        "rounds": run_rounds();
+        "operations": run_operations();
+        "skew_window": run_skew_window();
+        "protocol": run_protocol();
+        "timeout_next_round": run_timeout_next_round();
+        "stop_status": run_stop_status();
+        "reset_hclk_first_cycle": run_reset_hclk_first_cycle();
+        "reset_hclk_early_error": run_reset_hclk_early_error();
+        "timeout_boundary": run_timeout_boundary();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
     wait_core(50);
     finish_run();
   end
