--- a/design.json
+++ b/design.json
@@ -125,16 +125,16 @@
     "plusargs": [
       "+test=workload",
       "+test=latency",
-      "+test=reset_core",
-      "+test=reset_hclk,reset_hclk_first_cycle,reset_hclk_early_error",
-      "+test=reset_lanes",
+      "+test=reset_core,irq_core_reset_done,irq_core_reset_error",
+      "+test=reset_hclk,reset_hclk_first_cycle,reset_hclk_early_error,irq_short_ops",
+      "+test=reset_lanes,restart_open_frame_lane,lane_loss_in_flush",
       "+test=errors_link,timeout_boundary,timeout_next_round,stop_status",
-      "+test=errors_frame",
-      "+test=back_to_back",
-      "+test=rounds",
+      "+test=early_grants_power_up,early_grants_core_reset,early_grants_new_rank,early_grants_mixed,errors_frame",
+      "+test=back_to_back,restart_partner_first,restart_orders,restart_finished_rank",
+      "+test=rounds,restart_timeout,restart_open_frame,early_grants_judged,stopped_id_ignored,config_written_while_running",
       "+test=operations",
-      "+test=skew_window",
-      "+test=protocol"
+      "+test=skew_window,mixed_start_column,clause49_lanes",
+      "+test=protocol,timeout_tx_stall"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/cxe_tb_pkg.sv
+++ b/tb/cxe_tb_pkg.sv
@@ -4,8 +4,9 @@
   localparam int LANES = 4;
   localparam int MARKER_PERIOD = 16384;
   localparam int MAX_SKEW = 24;
-  localparam logic [1:0] SYNC_DATA = 2'b01;
-  localparam logic [1:0] SYNC_CONTROL = 2'b10;
+  // Block bit 0 goes first on the wire, so the Clause 49 data header (0 then 1) is 2'b10 here.
+  localparam logic [1:0] SYNC_DATA = 2'b10;
+  localparam logic [1:0] SYNC_CONTROL = 2'b01;
   localparam logic [7:0] TYPE_START = 8'h78;
   localparam logic [7:0] TYPE_MARKER = 8'h4B;
   localparam logic [7:0] TYPE_IDLE = 8'h1E;
@@ -40,7 +41,7 @@
   localparam logic [7:0] REG_CNT_STALE = 8'h28;
   localparam logic [7:0] REG_CNT_LANE = 8'h2C;
   localparam logic [7:0] REG_IRQ_STATUS = 8'h30;
-  localparam logic [31:0] ID_VALUE = 32'h5C3E_0003;
+  localparam logic [31:0] ID_VALUE = 32'h5C3E_0004;
 
   // ERROR CAUSES
   localparam int CAUSE_CRC = 0;
--- a/tb/sucrose_cxe_tb.sv
+++ b/tb/sucrose_cxe_tb.sv
@@ -227,6 +227,8 @@
   localparam logic [3:0] INJECT_WRONG_SOURCE = 4'd8;
   localparam logic [3:0] INJECT_LATER_ID = 4'd9;
   localparam logic [3:0] INJECT_DUPLICATE = 4'd10;
+  localparam logic [3:0] INJECT_MIXED_START = 4'd11;
+  localparam logic [3:0] INJECT_MIXED_CUT = 4'd12;
   localparam logic [7:0] TYPE_UNKNOWN_CONTROL = 8'h2D;
   localparam logic [7:0] FRAME_UNKNOWN = 8'h03;
 
@@ -466,6 +468,10 @@
     if (item.kind == ITEM_GRANT) begin
       beat = grant_beat(item.op_id, item.round, item.operation, item.chunk, item.source, item.destination);
       kind = COLUMN_START;
+      if (item.inject == INJECT_MIXED_START) begin
+        override_lane = 3;
+        override_block = {beat[64*3 +: 64], SYNC_DATA};
+      end
       if (item.tracked) begin
         tag = make_tag(TAG_GRANT, item.record, item.round, item.chunk);
       end
@@ -477,6 +483,10 @@
                          item.destination);
       item_crc = crc32_beat(32'hFFFF_FFFF, beat);
       kind = COLUMN_START;
+      if (item.inject == INJECT_MIXED_START) begin
+        override_lane = 3;
+        override_block = {beat[64*3 +: 64], SYNC_DATA};
+      end
     end else if (item_beat <= BEATS) begin
       beat = case_beat(int'(item.record), int'(item.chunk), 1 + int'(item.round), item_beat - 1);
       item_crc = crc32_beat(item_crc, beat);
@@ -503,6 +513,16 @@
         pending_valid = 1'b1;
         item_active = 1'b0;
       end
+      if (item.inject == INJECT_MIXED_CUT && item_beat == 21) begin
+        // The same cut, with lane 3 of the start column sent as a data block.
+        pending_item = item;
+        pending_item.kind = ITEM_GRANT;
+        pending_item.op_id = item.op_id - 8'd1;
+        pending_item.inject = INJECT_MIXED_START;
+        pending_item.tracked = 1'b0;
+        pending_valid = 1'b1;
+        item_active = 1'b0;
+      end
     end else begin
       beat = {224'd0, ~item_crc};
       kind = COLUMN_DATA;
@@ -534,6 +554,31 @@
   logic [31:0] lane_wire_tag [LANES];
   bit skew_check = 1'b1;
   int skew_seen = 0;
+  bit explicit_headers = 1'b0;
+
+  // CLAUSE 49 BLOCKS
+  // These blocks are built without the package's sync constants, so that a bench and an
+  // engine that agree on the wrong polarity still fail here.
+  function automatic logic [65:0] clause49_block(logic [1:0] kind, logic [255:0] beat, int lane);
+    logic [65:0] block;
+    if (kind == COLUMN_DATA) begin
+      block[0] = 1'b0;                // first bit on the wire
+      block[1] = 1'b1;
+    end else begin
+      block[0] = 1'b1;
+      block[1] = 1'b0;
+    end
+    case (kind)
+      COLUMN_DATA, COLUMN_START: block[65:2] = beat[64*lane +: 64];
+      COLUMN_MARKER: block[65:2] = {48'd0, 8'(lane), TYPE_MARKER};
+      default: block[65:2] = {56'd0, TYPE_IDLE};
+    endcase
+    return block;
+  endfunction
+
+  function automatic logic [65:0] link_block(logic [1:0] kind, logic [255:0] beat, int lane);
+    return explicit_headers ? clause49_block(kind, beat, lane) : column_block(kind, beat, lane);
+  endfunction
 
   function automatic void produce_column();
     logic [1:0] kind;
@@ -570,7 +615,7 @@
         fail("bench lane buffer overflow");
       end else begin
         lane_fifo[lane][lane_tail[lane] % LANE_FIFO] = lane == override_lane ? override_block
-                                                                             : column_block(kind, beat, lane);
+                                                                             : link_block(kind, beat, lane);
         lane_fifo_tag[lane][lane_tail[lane] % LANE_FIFO] = tag;
         lane_tail[lane]++;
       end
@@ -632,7 +677,7 @@
     // next block
     tag = '0;
     if (lane_prefix[lane] > 0 || lane_stall[lane] > 0) begin
-      entry = column_block(COLUMN_IDLE, '0, lane);
+      entry = link_block(COLUMN_IDLE, '0, lane);
       if (lane_prefix[lane] > 0) begin
         lane_prefix[lane]--;
       end else begin
@@ -656,7 +701,7 @@
       tag = lane_fifo_tag[lane][lane_head[lane] % LANE_FIFO];
       lane_head[lane]++;
       lane_pops[lane]++;
-      if (lane_fill[lane] > 0 && entry == column_block(COLUMN_IDLE, '0, lane)) begin
+      if (lane_fill[lane] > 0 && entry == link_block(COLUMN_IDLE, '0, lane)) begin
         entry = {48'd0, 16'(lane_fill[lane]), SYNC_DATA};
         lane_fill[lane]--;
       end
@@ -3813,6 +3858,996 @@
     end
   endtask
 
+  // MIXED START COLUMNS
+  // Lane 3 of a start column is sent as a data block, once as the header of a partner frame
+  // between frames and once where it cuts a partner frame short. Either column is a framing
+  // error and nothing else, so the open frame is discarded without a truncation.
+  task automatic run_mixed_start_column();
+    read_counters(counters);
+    frame_fault(INJECT_MIXED_START, CAUSE_UNEXPECTED, 0, 1, 0, 0, "header column with a data block on lane 3");
+    frame_fault(INJECT_MIXED_CUT, CAUSE_UNEXPECTED, 0, 1, 0, 0, "start column with a data block on lane 3 in a frame");
+    start_after_stop("start after the mixed start columns");
+  endtask
+
+  // RESTART AFTER AN ERROR
+  // The stopped operation holds the partner's round-0 grants of its first chunks in the grant
+  // table. Its own host sends nothing until these grants are in, and then stops it with a
+  // framing error on chunk 0, so that no frame uses them.
+  task automatic stop_with_grants_held(int record, string what);
+    real deadline;
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      remote_withhold[record][chunk][0] = 1'b1;
+    end
+    program_op(record, 0, -1);
+    host_enable = 1'b0;
+    engine_start(record, 1'b1);
+    remote_begin(record);
+    deadline = $realtime + 3000.0;
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      while (remote_grant_at[record][chunk][0] < 0.0) begin
+        step_until(deadline, {what, ": round-0 grants of the operation that stops"});
+      end
+    end
+    wait_core(40);
+    read_counters(counters);
+    host_begin(record);
+    host_limit = 1;
+    host_last_at = 10;
+    arm_error();
+    expect_error(CAUSE_DMA, 3000.0, what);
+    check_counters(0, 0, 0, 0, 0, what);
+  endtask
+
+  // The engine stands stopped, so the interrupt of its stop is not a new error.
+  task automatic step_while_stopped(real deadline, string what);
+    if ($realtime > deadline) begin
+      fail($sformatf("%s: not reached", what));
+      finish_run();
+    end
+    @(posedge core_clk);
+  endtask
+
+  // The partner has restarted with the next id and sent its round-0 grants, which meet entries
+  // that still hold the stopped operation's grants.
+  task automatic partner_grants_first(int record, string what);
+    real deadline;
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      push_remote_grant(record, chunk, 0);
+    end
+    deadline = $realtime + 3000.0;
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      while (remote_grant_at[record][chunk][0] < 0.0) begin
+        step_while_stopped(deadline, {what, ": partner grants of the next operation"});
+      end
+    end
+    wait_core(40);
+    wait_hclk(40);
+    reg_expect(REG_ERR_CAUSE, 32'h7F, 32'h40, {what, ": ERR_CAUSE after the grants of the next operation"});
+    check_counters(0, 0, 0, 0, 0, {what, ": grants of the next operation while stopped"});
+  endtask
+
+  task automatic run_restart_partner_first();
+    int record;
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    stop_with_grants_held(record, "restart, partner first: stop");
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    partner_grants_first(record, "restart, partner first");
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_op(record, 10000.0);
+    check_counters(0, 0, 0, 0, 0, "restart, partner first");
+  endtask
+
+  // The partner's round-0 frames of the restarted operation arrive, but none of its grants, so
+  // each chunk waits for a grant alone. A partner that sends nothing is timed as well.
+  localparam int RESTART_TIMEOUT = 1000;
+
+  task automatic restart_without_grants(bit frames, string what);
+    int record;
+    real deadline;
+    real from;
+    real cycles;
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    stop_with_grants_held(record, {what, ": stop"});
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      remote_grant_withhold[record][chunk][0] = 1'b1;
+      remote_withhold[record][chunk][0] = !frames;
+    end
+    program_op(record, RESTART_TIMEOUT, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    arm_error();
+    deadline = $realtime + 5000.0;
+    while (irq_rises == error_baseline && $realtime < deadline) begin
+      @(posedge core_clk);
+    end
+    if (irq_rises == error_baseline) begin
+      fail($sformatf("%s: no timeout %0.1f cycles after the last partner frame or admission, TIMEOUT is %0d", what,
+                     ($realtime - (frames ? last_good_trailer_at : admit_at[record][0])) / core_period,
+                     RESTART_TIMEOUT));
+      report_progress(record);
+      finish_run();
+    end
+    expect_error(CAUSE_TIMEOUT, 100.0, what);
+    if (admit_at[record][op_chunks[record]-1] < 0.0) begin
+      fail({what, ": not reached, a chunk was not admitted"});
+    end
+    if (frames && remote_trailer_at[record][op_chunks[record]-1][0] < 0.0) begin
+      fail({what, ": not reached, a partner frame did not arrive"});
+    end
+    // The count starts once the chunk waits and no grant of this rank waits to leave, and again
+    // at each good partner frame.
+    from = frames ? last_good_trailer_at : admit_at[record][0];
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      if (engine_grant_at[record][chunk][0] > from) begin
+        from = engine_grant_at[record][chunk][0];
+      end
+    end
+    cycles = (irq_rise_at - from) / core_period;
+    note($sformatf("%s: error interrupt %0.1f cycles after the last grant sent or partner frame received", what,
+                   cycles));
+    if (irq_rise_at < from + RESTART_TIMEOUT * core_period
+        || irq_rise_at > from + (RESTART_TIMEOUT + 50) * core_period + 40.0 * hclk_period) begin
+      fail($sformatf("%s: timeout fired %0.1f cycles after the last progress, TIMEOUT is %0d", what, cycles,
+                     RESTART_TIMEOUT));
+    end
+    check_counters(0, 0, 0, 0, 0, what);
+  endtask
+
+  task automatic run_restart_timeout();
+    restart_without_grants(1'b0, "restart, partner silent");
+    restart_without_grants(1'b1, "restart, partner frames without grants");
+    start_after_stop("start after the restart timeouts");
+  endtask
+
+  // This rank restarts first, and the partner 300 cycles later. Then both restart together:
+  // the partner's round-0 grants of the next operation reach the lanes one every five columns,
+  // from well before the start reaches the core until after the admission of chunk 0.
+  localparam int RESTART_SPREAD = 8;
+  localparam real RESTART_LEAD = 34.0;          // ns from the first grant to the start's write
+  localparam int PARSER_CYCLES = 25;            // at least, from the lanes to the grant table
+
+  task automatic run_restart_orders();
+    int record;
+    int early;
+    int late;
+    string offsets;
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    stop_with_grants_held(record, "restart, this rank first: stop");
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    wait_core(300);
+    remote_begin(record);
+    finish_op(record, 10000.0);
+    check_counters(0, 0, 0, 0, 0, "restart, this rank first");
+
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, RESTART_SPREAD);
+    next_op_id++;
+    stop_with_grants_held(record, "restart, both together: stop");
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, RESTART_SPREAD);
+    next_op_id++;
+    program_op(record, 0, -1);
+    fork
+      begin
+        #(RESTART_LEAD);
+        engine_start(record, 1'b0);
+      end
+      for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+        push_remote_grant(record, chunk, 0);
+        #(5.0 * link_period);
+      end
+    join
+    remote_begin(record);
+    finish_op(record, 10000.0);
+    early = 0;
+    late = 0;
+    offsets = "";
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      early += remote_grant_at[record][chunk][0] < admit_at[record][0] - PARSER_CYCLES * core_period;
+      late += remote_grant_at[record][chunk][0] > admit_at[record][0];
+      offsets = {offsets, $sformatf(" %0.1f", (remote_grant_at[record][chunk][0] - admit_at[record][0]) / core_period)};
+    end
+    note($sformatf("restart, both together: partner grants at the lanes, in cycles from the admission of chunk 0:%s",
+                   offsets));
+    if (early == 0 || late == 0) begin
+      fail("restart, both together: not reached, the partner grants do not straddle the start");
+    end
+    check_counters(0, 0, 0, 0, 0, "restart, both together");
+  endtask
+
+  // RESTART WITH A PARTNER FRAME OPEN
+  // The link holds the partner frame of chunk 0 in its payload while a host read framing error
+  // on chunk 1 stops the operation. This rank restarts with the frame still open, and the
+  // partner, which has stopped too, never sends the rest of it. The open frame must end at the
+  // stop, so that neither the partner's next start beat nor a lane loss ends it inside the new
+  // operation.
+  task automatic stop_with_frame_held(string what);
+    int record;
+    real deadline;
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    host_limit = 1;
+    remote_begin(record);
+    deadline = $realtime + 3000.0;
+    while (!(item_active && item.kind == ITEM_DATA && item.op_id == op_id[record] && item_beat >= 12)) begin
+      step_until(deadline, {what, ": partner frame of chunk 0 in its payload"});
+    end
+    link_gap_percent = 100;
+    wait_core(60);
+    read_counters(counters);
+    arm_error();
+    host_last_at = 1;
+    host_limit = 2;
+    while (irq_rises == error_baseline) begin
+      step_until(deadline, {what, ": stop on the host read framing error"});
+    end
+
+    // The link stays paused inside the frame, so the stop is checked here rather than by
+    // expect_error, which waits for a quiet link.
+    stop_operation();
+    wait_status(32'h6, 32'h4, 45, {what, ": STATUS.ERROR"});
+    reg_expect(REG_ERR_CAUSE, 32'h7F, 32'h40, {what, ": ERR_CAUSE"});
+    reg_expect(REG_IRQ_STATUS, 32'h3, 32'h2, {what, ": IRQ_STATUS"});
+    irq_allowed = 1'b0;
+    reg_write(REG_IRQ_STATUS, 32'h3);
+    error_expected = 1'b0;
+    note($sformatf("%s: stopped with the partner frame open after %0d payload beats", what, item_beat - 1));
+  endtask
+
+  // The rest of the open frame is dropped from the link, as by a partner that stopped.
+  task automatic restart_behind_open_frame(output int record, input string what);
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    wait_status(32'h7, 32'h1, 45, {what, ": BUSY without ERROR"});
+    item_active = 1'b0;
+    link_gap_percent = 0;
+  endtask
+
+  task automatic run_restart_open_frame();
+    int record;
+    stop_with_frame_held("restart with a frame open");
+    restart_behind_open_frame(record, "restart with a frame open");
+    remote_begin(record);
+    finish_op(record, 10000.0);
+    check_counters(0, 0, 0, 0, 0, "restart with a frame open");
+  endtask
+
+  // Lane 2 loses lock after the restart, before the partner sends anything. The lanes realign
+  // at the next marker column, so the case starts 2,000 columns before one.
+  task automatic run_restart_open_frame_lane();
+    int record;
+    wait_marker_distance(2000);
+    stop_with_frame_held("lock lost after a restart with a frame open");
+    restart_behind_open_frame(record, "lock lost after a restart with a frame open");
+    lane_corrupt[2] = 32;
+    while (lane_corrupt[2] > 0) begin
+      check_unexpected_error();
+      @(posedge core_clk);
+    end
+    wait_aligned("lock lost after a restart with a frame open");
+    check_unexpected_error();
+    remote_begin(record);
+    finish_op(record, 10000.0);
+    check_counters(0, 0, 0, 16, 16, "lock lost after a restart with a frame open");
+  endtask
+
+  // TIMEOUT ON A TRANSMIT STALL
+  // K = 2 with two chunks. Both round-0 frames and their round-1 grants leave first, and the
+  // transmit port is then held in the round-1 frame of chunk 0. Chunk 1 gets its round-0 and
+  // round-1 partner frames and its round-1 grant, and waits only for the framer to send its
+  // round-1 frame, which is not a wait on a partner.
+  localparam int STALL_TIMEOUT = 1000;
+
+  task automatic run_timeout_tx_stall();
+    int record;
+    real deadline;
+    real last_frame_at;
+    tx_ready_mode = READY_ALWAYS;
+    record = next_record();
+    prepare_op(record, "small", next_op_id, 2);
+    next_op_id++;
+    remote_withhold[record][0][0] = 1'b1;
+    remote_withhold[record][1][0] = 1'b1;
+    program_op(record, STALL_TIMEOUT, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    deadline = $realtime + 3000.0;
+    while (engine_grant_at[record][0][1] < 0.0 || engine_grant_at[record][1][1] < 0.0) begin
+      step_until(deadline, "transmit stall: round-0 frames and round-1 grants sent");
+    end
+    remote_withhold[record][0][0] = 1'b0;
+    while (engine_header_at[record][0][1] < 0.0) begin
+      step_until(deadline, "transmit stall: round-1 frame of chunk 0 started");
+    end
+    tx_ready_hold = 1'b1;
+    remote_withhold[record][1][0] = 1'b0;
+    while (remote_trailer_at[record][0][1] < 0.0 || remote_trailer_at[record][1][1] < 0.0
+           || remote_grant_at[record][1][1] < 0.0) begin
+      step_until(deadline, "transmit stall: round-1 grant and partner frames");
+    end
+    last_frame_at = last_good_trailer_at;
+    arm_error();
+    while ($realtime < last_frame_at + 2.5 * STALL_TIMEOUT * core_period && irq_rises == error_baseline) begin
+      @(posedge core_clk);
+    end
+    if (irq_rises != error_baseline) begin
+      fail($sformatf("transmit stall: error interrupt %0.1f cycles after the last partner frame, TIMEOUT is %0d",
+                     (irq_rise_at - last_frame_at) / core_period, STALL_TIMEOUT));
+      expect_error(CAUSE_TIMEOUT, 1000.0, "transmit stall");
+      tx_ready_hold = 1'b0;
+      wait_core(20);
+      return;
+    end
+    error_expected = 1'b0;
+    if (engine_header_at[record][1][1] >= 0.0) begin
+      fail("transmit stall: not reached, the round-1 frame of chunk 1 started");
+    end
+    note($sformatf("transmit stall: tx_ready held %0.1f cycles past the last partner frame without a timeout",
+                   ($realtime - last_frame_at) / core_period));
+    tx_ready_hold = 1'b0;
+    finish_op(record, 10000.0);
+    stall_with_partner_silent();
+  endtask
+
+  // The same stall, but the partner of round 1 sends the grant of chunk 1 and never its frame.
+  // Chunk 1 then waits on that partner as well as on the framer, so the timeout must fire while
+  // tx_ready is still held.
+  task automatic stall_with_partner_silent();
+    int record;
+    real deadline;
+    real last_frame_at;
+    real cycles;
+    record = next_record();
+    prepare_op(record, "small", next_op_id, 2);
+    next_op_id++;
+    remote_withhold[record][0][0] = 1'b1;
+    remote_withhold[record][1][0] = 1'b1;
+    remote_withhold[record][1][1] = 1'b1;
+    program_op(record, STALL_TIMEOUT, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    deadline = $realtime + 3000.0;
+    while (engine_grant_at[record][0][1] < 0.0 || engine_grant_at[record][1][1] < 0.0) begin
+      step_until(deadline, "transmit stall, partner silent: round-0 frames and round-1 grants sent");
+    end
+    remote_withhold[record][0][0] = 1'b0;
+    while (engine_header_at[record][0][1] < 0.0) begin
+      step_until(deadline, "transmit stall, partner silent: round-1 frame of chunk 0 started");
+    end
+    tx_ready_hold = 1'b1;
+    remote_withhold[record][1][0] = 1'b0;
+    while (remote_trailer_at[record][0][1] < 0.0 || remote_trailer_at[record][1][0] < 0.0
+           || remote_grant_at[record][1][1] < 0.0) begin
+      step_until(deadline, "transmit stall, partner silent: round-1 grant and partner frames");
+    end
+    last_frame_at = last_good_trailer_at;
+    arm_error();
+    while ($realtime < last_frame_at + 2.5 * STALL_TIMEOUT * core_period && irq_rises == error_baseline) begin
+      @(posedge core_clk);
+    end
+    if (irq_rises == error_baseline) begin
+      fail($sformatf("transmit stall, partner silent: no timeout %0.1f cycles after the last partner frame, TIMEOUT is %0d",
+                     ($realtime - last_frame_at) / core_period, STALL_TIMEOUT));
+      tx_ready_hold = 1'b0;
+      finish_run();
+    end
+    cycles = (irq_rise_at - last_frame_at) / core_period;
+    note($sformatf("transmit stall, partner silent: error interrupt %0.1f cycles after the last partner frame", cycles));
+    if (irq_rise_at < last_frame_at + STALL_TIMEOUT * core_period
+        || irq_rise_at > last_frame_at + (STALL_TIMEOUT + 50) * core_period + 40.0 * hclk_period) begin
+      fail($sformatf("transmit stall, partner silent: timeout fired %0.1f cycles after the last partner frame, TIMEOUT is %0d",
+                     cycles, STALL_TIMEOUT));
+    end
+    expect_error(CAUSE_TIMEOUT, 100.0, "transmit stall, partner silent");
+    tx_ready_hold = 1'b0;
+    wait_core(20);
+    start_after_stop("start after the transmit stall timeout");
+  endtask
+
+  // INTERRUPTS OF SHORT OPERATIONS
+  // After a stop, each next operation stops on a host read framing error at its first beat, a
+  // few core cycles after its start, and ERROR is low for less than a status refresh. Then an
+  // operation of zero chunks starts while DONE reads 1. Every such rise must still set its
+  // IRQ_STATUS bit.
+  localparam int QUICK_STOPS = 3;
+
+  task automatic run_irq_short_ops();
+    int record;
+    string what;
+    logic [31:0] pending;
+    int first_cycle;
+    read_counters(counters);
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    host_limit = 1;
+    arm_error();
+    host_last_at = 10;
+    expect_error(CAUSE_DMA, 3000.0, "stop before the quick stops");
+    for (int stop = 1; stop <= QUICK_STOPS; stop++) begin
+      what = $sformatf("stop %0d at the first host beat", stop);
+      record = next_record();
+      prepare_op(record, "k1_fsum", next_op_id, 2);
+      next_op_id++;
+      program_op(record, 0, -1);
+      host_begin(record);
+      host_limit = 1;
+      host_last_at = 0;
+      engine_start(record, 1'b1);
+      arm_error();
+      expect_error(CAUSE_DMA, 1000.0, what);
+      if (admit_at[record][0] < 0.0) begin
+        fail({what, ": not reached, the first host beat was not taken"});
+      end
+    end
+    check_counters(0, 0, 0, 0, 0, "quick stops");
+
+    // zero chunks behind a done operation
+    start_after_stop("start after the quick stops");
+    start_op("small", 0, 0, record);
+    first_cycle = hclk_cycle;
+    forever begin
+      reg_read(REG_IRQ_STATUS, pending);
+      if (pending[1:0] != 2'b00 || hclk_cycle - first_cycle > 80) begin
+        break;
+      end
+    end
+    if (pending[1:0] !== 2'b01) begin
+      fail($sformatf("IRQ_STATUS reads %08h after an operation of zero chunks started while DONE read 1", pending));
+    end
+    wait_hclk(4);
+    if (irq !== 1'b1) begin
+      fail("irq is not high after an operation of zero chunks with IRQ_DONE_EN set");
+    end
+    finish_op(record, 2000.0);
+  endtask
+
+  // LOCK LOST DURING A FLUSH
+  // The core clock is held while a lane loses lock, so that the loss and the invalid headers
+  // before it reach the core in one cycle. Lane 1 loses lock first, and its flush takes every
+  // read side out of its run state. Eight cycles after the clock runs again, the read side of
+  // lane 3 still waits for its lane to acknowledge the flush, and lane 3 then loses lock the
+  // same way. Each loss adds one to CNT_LANE.
+  //
+  // The held clock also hides an even number of invalid headers from a lane's error toggle, and
+  // then only the loss itself is counted. How many headers a lane takes to slip depends on where
+  // its lock window stands, so the case ends with a second pair of losses. In between, lane 3
+  // receives a single invalid header in the same kind of flush and keeps its lock, which adds
+  // one. A core reset alone follows each of the first two cases and must leave every counter at
+  // zero. Lane 3 sees exactly one invalid header between the two resets, so its error toggle is
+  // set at one of them.
+  task automatic corrupt_blocks(int lane, int blocks);
+    lane_corrupt[lane] = blocks;
+    while (lane_corrupt[lane] > 0) begin
+      #(link_period);
+    end
+  endtask
+
+  task automatic lane_fault_held(int lane, int blocks);
+    core_clock_held = 1'b1;
+    #(core_period * 2.0);
+    corrupt_blocks(lane, blocks);
+    // last corrupted block through the lane front end
+    #(link_period * 12.0);
+    core_clock_held = 1'b0;
+  endtask
+
+  task automatic lanes_ready(string what);
+    while (marker_distance() < 1000) begin
+      @(posedge core_clk);
+    end
+    wait_status(32'h0000_00F8, 32'h0000_00F8, 80, {what, ": lanes locked and aligned"});
+    read_counters(counters);
+  endtask
+
+  task automatic counters_after_core_reset(string what);
+    core_reset_alone();
+    wait_core(200);
+    read_counters(counters);
+    for (int index = 0; index < 4; index++) begin
+      if (counters[index] != 0) begin
+        fail($sformatf("%s: counter %0d reads %0d after the core reset", what, index, counters[index]));
+      end
+    end
+    wait_aligned(what);
+  endtask
+
+  task automatic run_lane_loss_in_flush();
+    link_hold = 1'b1;
+    wait_link_quiet(300);
+    lanes_ready("before the lock losses");
+    note("lane 1 loses lock, then lane 3 in the flush that follows");
+    lane_fault_held(1, 32);
+    wait_core(8);
+    lane_fault_held(3, 32);
+    wait_hclk(40);
+    check_counters(0, 0, 0, 2, 0, "lock lost on lane 3 in the flush after lane 1 lost lock");
+    counters_after_core_reset("core reset after the lock losses");
+
+    lanes_ready("before the invalid header");
+    note("lane 1 loses lock, then lane 3 receives one invalid header in the flush that follows");
+    lane_fault_held(1, 32);
+    wait_core(8);
+    lane_fault_held(3, 1);
+    wait_hclk(40);
+    check_counters(0, 0, 0, 2, 0, "invalid header on lane 3 in the flush after lane 1 lost lock");
+    counters_after_core_reset("core reset after the invalid header");
+
+    lanes_ready("before the second lock losses");
+    note("lane 1 loses lock, then lane 3 in the flush that follows, once more");
+    lane_fault_held(1, 32);
+    wait_core(8);
+    lane_fault_held(3, 32);
+    wait_hclk(40);
+    check_counters(0, 0, 0, 2, 0, "second lock loss on lane 3 in the flush after lane 1 lost lock");
+    link_hold = 1'b0;
+  endtask
+
+  // RESTART AT A FINISHED RANK
+  // This rank finishes its operation. The partner runs one operation ahead, sends its round-0
+  // grants of it, which this idle rank keeps, and then abandons it. The group retries with the
+  // next id, partner first again, so each grant of the retry meets an entry of the abandoned id.
+  // The retry must finish with the counters unchanged.
+  task automatic partner_grants_idle(int record, string what);
+    real deadline;
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      push_remote_grant(record, chunk, 0);
+    end
+    deadline = $realtime + 3000.0;
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      while (remote_grant_at[record][chunk][0] < 0.0) begin
+        step_until(deadline, what);
+      end
+    end
+    wait_core(40);
+    wait_hclk(40);
+  endtask
+
+  task automatic run_restart_finished_rank();
+    int record;
+    start_op("k1_fsum", 2, 0, record);
+    finish_op(record, 10000.0);
+    read_counters(counters);
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    partner_grants_idle(record, "restart at a finished rank: partner grants of the abandoned operation");
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    partner_grants_idle(record, "restart at a finished rank: partner grants of the retry");
+    check_counters(0, 0, 0, 0, 0, "restart at a finished rank: grants of the retry at an idle rank");
+    program_op(record, 2000, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_op(record, 10000.0);
+    check_counters(0, 0, 0, 0, 0, "restart at a finished rank");
+  endtask
+
+  // CORE RESET AGAINST A STATUS SNAPSHOT
+  // A core reset alone sets no IRQ_STATUS bit, also while the DONE or ERROR rise that the last
+  // snapshot carried still stands in its event toggle. No port shows when a snapshot crosses,
+  // so the resets are placed 2.0 to 5.5 ns after the interrupt of that rise, which puts the core
+  // end in reset while the hclk end can still take the next snapshot.
+  localparam int SNAPSHOT_RESETS = 8;
+  localparam real SNAPSHOT_FIRST = 2.0;         // ns after the interrupt
+  localparam real SNAPSHOT_STEP = 0.5;          // ns
+
+  task automatic core_reset_alone();
+    core_rst_n = 1'b0;
+    host_enable = 1'b0;
+    host_pending = 1'b0;
+    remote_abort();
+    wait_core(12);
+    wait_hclk(6);
+    @(negedge hclk);
+    core_rst_n = 1'b1;
+    engine_running = 1'b0;
+    port_silence_check = 1'b1;
+  endtask
+
+  task automatic check_reset_irq(string what, string when);
+    logic [31:0] pending;
+    wait_hclk(80);
+    reg_read(REG_IRQ_STATUS, pending);
+    if (pending[1:0] !== 2'b00 || irq !== 1'b0) begin
+      fail($sformatf("%s: a core reset %s set IRQ_STATUS to %08h, irq %b", what, when, pending, irq));
+      reg_write(REG_IRQ_STATUS, 32'h3);
+      wait_hclk(4);
+    end
+  endtask
+
+  task automatic core_reset_sweep(bit after_error, string what);
+    int record;
+    int rises;
+    real deadline;
+    real rise_at;
+    real offset;
+    core_reset_alone();
+    check_reset_irq(what, "ahead of the sweep");
+    for (int step = 0; step < SNAPSHOT_RESETS; step++) begin
+      offset = SNAPSHOT_FIRST + SNAPSHOT_STEP * step;
+      rises = irq_rises;
+
+      // one DONE or ERROR rise since the last reset
+      if (after_error) begin
+        record = next_record();
+        prepare_op(record, "k1_fsum", next_op_id, 2);
+        next_op_id++;
+        program_op(record, 0, -1);
+        host_begin(record);
+        host_limit = 1;
+        host_last_at = 0;
+        engine_start(record, 1'b1);
+        arm_error();
+      end else begin
+        start_op("small", 0, 0, record);
+      end
+      deadline = $realtime + 1000.0;
+      while (irq_rises == rises && $realtime < deadline) begin
+        @(posedge hclk);
+      end
+      if (irq_rises == rises) begin
+        fail($sformatf("%s: no interrupt within 1000 ns of the start", what));
+        finish_run();
+      end
+      rise_at = irq_rise_at;
+      irq_allowed = 1'b0;
+      if (after_error) begin
+        stop_operation();
+      end
+
+      // the reset while IRQ_STATUS is cleared
+      fork
+        reg_write(REG_IRQ_STATUS, 32'h3);
+        begin
+          if (rise_at + offset > $realtime) begin
+            #(rise_at + offset - $realtime);
+          end
+          core_reset_alone();
+        end
+      join
+      error_expected = 1'b0;
+      check_reset_irq(what, $sformatf("%0.1f ns after the interrupt", offset));
+    end
+    wait_aligned(what);
+  endtask
+
+  task automatic run_irq_core_reset_done();
+    core_reset_sweep(1'b0, "core reset after DONE");
+  endtask
+
+  task automatic run_irq_core_reset_error();
+    core_reset_sweep(1'b1, "core reset after a stop");
+  endtask
+
+  // EARLY GRANTS AT AN IDLE RANK
+  // The round-0 partner has started first, and its grants reach this rank before the START.
+  // An idle rank judges them against RANK and OP_CFG as they stand in the register file, so
+  // the configuration is written first and given time to cross to the core.
+  localparam int CONFIG_SETTLE = 100;           // hclk cycles from the last write to the first grant
+
+  task automatic program_early(output int record, input string name, logic [7:0] id, logic [11:0] rank,
+                               int chunks);
+    record = next_record();
+    prepare_op(record, name, id, chunks);
+    op_rank[record] = int'(rank);
+    program_op(record, 0, -1);
+    wait_hclk(CONFIG_SETTLE);
+  endtask
+
+  // Grants of every step-th chunk, from chunk 0. The partner does not send them again.
+  task automatic send_early_grants(int record, int step, string what);
+    real deadline;
+    for (int chunk = 0; chunk < op_chunks[record]; chunk += step) begin
+      push_remote_grant(record, chunk, 0);
+    end
+    deadline = $realtime + 3000.0;
+    for (int chunk = 0; chunk < op_chunks[record]; chunk += step) begin
+      while (remote_grant_at[record][chunk][0] < 0.0) begin
+        step_until(deadline, {what, ": partner grants before the start"});
+      end
+    end
+    wait_core(40);
+    wait_hclk(40);
+    check_counters(0, 0, 0, 0, 0, {what, ": grants before the start"});
+  endtask
+
+  task automatic finish_early(int record, string what);
+    finish_op(record, 10000.0);
+    check_counters(0, 0, 0, 0, 0, what);
+  endtask
+
+  task automatic run_early_grants_power_up();
+    int record;
+    if (op_sequence != 0) begin
+      fail("early grants at power-up: not reached, the test must be the first of its run");
+    end
+    reg_expect(REG_STATUS, 32'hFFFF_000F, 32'h8, "early grants at power-up: idle and aligned");
+    program_early(record, "k1_fsum", 8'h26, 12'h5A3, 6);
+    send_early_grants(record, 1, "early grants at power-up");
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_early(record, "early grants at power-up");
+    next_op_id = 8'h27;
+  endtask
+
+  task automatic run_early_grants_core_reset();
+    int record;
+    counters_after_core_reset("early grants after a core reset");
+    program_early(record, "k1_fsum", 8'h9C, 12'h000, 6);
+    send_early_grants(record, 1, "early grants after a core reset");
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_early(record, "early grants after a core reset");
+    next_op_id = 8'h9D;
+  endtask
+
+  // The rank finishes an operation and takes another RANK and operation for the next one.
+  task automatic run_early_grants_new_rank();
+    int record;
+    start_op("k1_fsum", 2, 0, record);
+    finish_op(record, 10000.0);
+    read_counters(counters);
+    program_early(record, "k1_isum", next_op_id, 12'h2C4, 6);
+    next_op_id++;
+    send_early_grants(record, 1, "early grants at a new rank");
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_early(record, "early grants at a new rank");
+  endtask
+
+  // Grants of the even chunks arrive before the START and those of the odd chunks once STATUS
+  // reads BUSY, at a rank that has finished and takes another RANK and K.
+  task automatic run_early_grants_mixed();
+    int record;
+    int early;
+    int late;
+    real busy_at;
+    start_op("k1_fsum", 2, 0, record);
+    finish_op(record, 10000.0);
+    read_counters(counters);
+    program_early(record, "k2_fsum", next_op_id, 12'h6B1, 6);
+    next_op_id++;
+    send_early_grants(record, 2, "early and late grants");
+    engine_start(record, 1'b0);
+    wait_status(32'h1, 32'h1, 45, "early and late grants: BUSY after the start");
+    busy_at = $realtime;
+    remote_begin(record);
+    finish_early(record, "early and late grants");
+    early = 0;
+    late = 0;
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      early += remote_grant_at[record][chunk][0] < op_started_at;
+      late += remote_grant_at[record][chunk][0] > busy_at;
+    end
+    if (early != op_chunks[record] / 2 || late != op_chunks[record] / 2) begin
+      fail($sformatf("early and late grants: not reached, %0d grants before the start and %0d after BUSY", early,
+                     late));
+    end
+  endtask
+
+  // JUDGEMENT BEFORE THE NEXT START
+  // Each item is sent alone and must move exactly the given counters once it has reached the
+  // parser and the status has been refreshed.
+  task automatic judge_link_item(link_item_t entry, int unexpected, int stale, string what);
+    push_item(entry);
+    wait_link_quiet(100);
+    wait_hclk(40);
+    check_counters(0, unexpected, stale, 0, 0, what);
+  endtask
+
+  // The rank finishes an operation of id X and takes the next configuration with OP_ID X + 2,
+  // another RANK, K and operation. Single grants and a frame with the next operation's ranks
+  // arrive before the START. Those of X are ignored, a grant of X + 1 is older than the next
+  // OP_ID, and a grant of the next id with a round or operation outside the next operation is
+  // unexpected, without an error.
+  task automatic run_early_grants_judged();
+    int finished_record;
+    int record;
+    logic [7:0] finished_id;
+    link_item_t entry;
+    start_op("k1_fsum", 2, 0, finished_record);
+    finish_op(finished_record, 10000.0);
+    finished_id = op_id[finished_record];
+    read_counters(counters);
+    program_early(record, "k2_isum", finished_id + 8'd2, 12'h3D2, 6);
+    next_op_id = finished_id + 8'd3;
+
+    // finished id
+    entry = remote_item(record, ITEM_GRANT, 0, 0);
+    entry.op_id = finished_id;
+    entry.tracked = 1'b0;
+    judge_link_item(entry, 0, 0, "judged at a done rank: grant of the finished id");
+    entry.kind = ITEM_DATA;
+    judge_link_item(entry, 0, 0, "judged at a done rank: data frame of the finished id");
+
+    // id between the two
+    entry.kind = ITEM_GRANT;
+    entry.op_id = finished_id + 8'd1;
+    judge_link_item(entry, 0, 1, "judged at a done rank: grant older than the next OP_ID");
+
+    // next id outside the next operation
+    entry = remote_item(record, ITEM_GRANT, 0, op_rounds[record]);
+    entry.tracked = 1'b0;
+    judge_link_item(entry, 1, 0, "judged at a done rank: grant of the next id with its round not below K");
+    entry = remote_item(record, ITEM_GRANT, 1, 0);
+    entry.operation = 2'(op_operation[record] ^ 1);
+    entry.tracked = 1'b0;
+    judge_link_item(entry, 1, 0, "judged at a done rank: grant of the next id for another operation");
+    reg_expect(REG_STATUS, 32'h7, 32'h2, "judged at a done rank: DONE without ERROR");
+    reg_expect(REG_ERR_CAUSE, 32'h7F, 32'h0, "judged at a done rank: ERR_CAUSE");
+
+    send_early_grants(record, 1, "judged at a done rank");
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_early(record, "judged at a done rank");
+  endtask
+
+  // STOPPED ID AFTER THE NEXT CONFIGURATION
+  // The operation stops with the partner's round-0 grants held, and software writes the next
+  // configuration with the next OP_ID. A grant and a data frame of the stopped id then arrive
+  // and are ignored, while those of the id before it are still counted as stale. The group
+  // restarts after that.
+  task automatic run_stopped_id_ignored();
+    int stopped_record;
+    int record;
+    link_item_t entry;
+    stopped_record = next_record();
+    prepare_op(stopped_record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    stop_with_grants_held(stopped_record, "stopped id ignored: stop");
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    program_op(record, 0, -1);
+    wait_hclk(CONFIG_SETTLE);
+
+    // stopped id
+    entry = remote_item(stopped_record, ITEM_GRANT, 1, 0);
+    entry.tracked = 1'b0;
+    judge_link_item(entry, 0, 0, "stopped id ignored: grant of the stopped id");
+    entry = remote_item(stopped_record, ITEM_DATA, 0, 0);
+    entry.tracked = 1'b0;
+    judge_link_item(entry, 0, 0, "stopped id ignored: data frame of the stopped id");
+
+    // id before it
+    entry.op_id = op_id[stopped_record] - 8'd1;
+    judge_link_item(entry, 0, 1, "stopped id ignored: data frame of an older id");
+    entry.kind = ITEM_GRANT;
+    judge_link_item(entry, 0, 1, "stopped id ignored: grant of an older id");
+    reg_expect(REG_ERR_CAUSE, 32'h7F, 32'h40, "stopped id ignored: ERR_CAUSE before the restart");
+
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_op(record, 10000.0);
+    check_counters(0, 0, 0, 0, 0, "stopped id ignored: restart");
+  endtask
+
+  // CONFIGURATION WRITTEN WHILE RUNNING
+  // Once chunks have retired, and while the partner still sends grants of the running
+  // operation, software writes the next operation's configuration with another RANK and the
+  // next OP_ID. The running operation judges its grants against its own configuration, so it
+  // must finish with no counter moving. The next operation then starts from the written
+  // registers.
+  task automatic run_config_written_while_running();
+    int record;
+    int next_operation_record;
+    int grants_pending;
+    int grants_after;
+    real settled_at;
+    start_op("k2_chain", -1, 0, record);
+    next_operation_record = next_record();
+    prepare_op(next_operation_record, "k2_rows", next_op_id, op_chunks[record]);
+    next_op_id++;
+    if (op_rank[next_operation_record] == op_rank[record]) begin
+      fail("configuration written while running: not reached, both operations take one RANK");
+    end
+
+    // write while running
+    while (retired_count < 2) begin
+      check_unexpected_error();
+      @(posedge core_clk);
+    end
+    grants_pending = 0;
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      for (int round = 0; round < op_rounds[record]; round++) begin
+        grants_pending += remote_grant_at[record][chunk][round] < 0.0;
+      end
+    end
+    note($sformatf("next configuration written with %0d chunks retired and %0d partner grants to come",
+                   retired_count, grants_pending));
+    program_op(next_operation_record, 0, -1);
+    wait_hclk(CONFIG_SETTLE);
+    settled_at = $realtime;
+
+    // running operation
+    finish_op(record, 30000.0);
+    check_counters(0, 0, 0, 0, 0, "configuration written while running: running operation");
+    grants_after = 0;
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      for (int round = 0; round < op_rounds[record]; round++) begin
+        grants_after += remote_grant_at[record][chunk][round] >= settled_at;
+      end
+    end
+    note($sformatf("%0d partner grants arrived after the next configuration had reached the core", grants_after));
+    if (grants_after == 0) begin
+      fail("configuration written while running: not reached, no partner grant arrived after the write");
+    end
+
+    // next operation
+    engine_start(next_operation_record, 1'b0);
+    remote_begin(next_operation_record);
+    finish_op(next_operation_record, 30000.0);
+    check_counters(0, 0, 0, 0, 0, "configuration written while running: next operation");
+  endtask
+
+  // CLAUSE 49 LANES
+  // The four lanes are reset while the link changes to blocks with explicit Clause 49 headers,
+  // long enough that every block built before goes out during the reset. They must lock,
+  // align at the first marker column after lock, and carry an operation with no lane event,
+  // because an engine that takes the data header as invalid still keeps its blocks as data.
+  task automatic run_clause49_lanes();
+    int record;
+    int markers;
+    logic [31:0] value;
+    wait_marker_distance(3000);
+    link_hold = 1'b1;
+    wait_link_quiet(0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      rx_rst_n[lane] = 1'b0;
+    end
+    explicit_headers = 1'b1;
+    #(link_period * 64.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      rx_rst_n[lane] = 1'b1;
+    end
+    markers = markers_done;
+    wait_status(32'h0000_00F0, 32'h0000_00F0, 800, "Clause 49 lanes: block lock");
+    reg_expect(REG_STATUS, 32'h8, 32'h0, "Clause 49 lanes: ALIGNED before a marker column");
+    if (markers_done != markers) begin
+      fail("Clause 49 lanes: not reached, a marker column passed before lock");
+    end
+    while (markers_done == markers) begin
+      @(posedge core_clk);
+    end
+    wait_status(32'h0000_00F8, 32'h0000_00F8, 80, "Clause 49 lanes: ALIGNED at the first marker column after lock");
+    reg_read(REG_STATUS, value);
+    if (value[3] !== 1'b1) begin
+      finish_run();
+    end
+    read_counters(counters);
+    link_hold = 1'b0;
+    start_op("k1_fsum", 2, 0, record);
+    finish_op(record, 10000.0);
+    check_counters(0, 0, 0, 0, 0, "Clause 49 lanes: counters while the lanes carry an operation");
+  endtask
+
   // SETTINGS
   function automatic logic [31:0] name_seed(string name);
     logic [31:0] seed;
@@ -3923,6 +4958,26 @@
         "reset_hclk_first_cycle": run_reset_hclk_first_cycle();
         "reset_hclk_early_error": run_reset_hclk_early_error();
         "timeout_boundary": run_timeout_boundary();
+        "mixed_start_column": run_mixed_start_column();
+        "restart_partner_first": run_restart_partner_first();
+        "restart_timeout": run_restart_timeout();
+        "restart_orders": run_restart_orders();
+        "restart_open_frame": run_restart_open_frame();
+        "restart_open_frame_lane": run_restart_open_frame_lane();
+        "timeout_tx_stall": run_timeout_tx_stall();
+        "irq_short_ops": run_irq_short_ops();
+        "lane_loss_in_flush": run_lane_loss_in_flush();
+        "restart_finished_rank": run_restart_finished_rank();
+        "irq_core_reset_done": run_irq_core_reset_done();
+        "irq_core_reset_error": run_irq_core_reset_error();
+        "early_grants_power_up": run_early_grants_power_up();
+        "early_grants_core_reset": run_early_grants_core_reset();
+        "early_grants_new_rank": run_early_grants_new_rank();
+        "early_grants_mixed": run_early_grants_mixed();
+        "clause49_lanes": run_clause49_lanes();
+        "early_grants_judged": run_early_grants_judged();
+        "stopped_id_ignored": run_stopped_id_ignored();
+        "config_written_while_running": run_config_written_while_running();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
