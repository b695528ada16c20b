--- a/design.json
+++ b/design.json
@@ -124,16 +124,16 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=latency,bad_first_grant",
+      "+test=latency,bad_first_grant,abandoned_attempt_grants,core_reset_grants_in_flight,abandoned_attempt_same_rank,back_to_back_choice_wipe",
       "+test=reset_core,irq_core_reset_done,start_clear_grants,irq_core_reset_error,partners_before_config",
-      "+test=reset_hclk,reset_hclk_first_cycle,reset_hclk_early_error,irq_short_ops,hclk_reset_done_rank,start_lost_to_hclk_reset",
+      "+test=reset_hclk,reset_hclk_first_cycle,reset_hclk_early_error,irq_short_ops,hclk_reset_done_rank,start_lost_to_hclk_reset,rechoice_wipe_start_window",
       "+test=reset_lanes,restart_open_frame_lane,lane_loss_in_flush",
       "+test=errors_link,timeout_boundary,timeout_next_round,stop_status",
       "+test=early_grants_power_up,early_grants_core_reset,early_grants_new_rank,early_grants_mixed,errors_frame",
-      "+test=back_to_back,restart_partner_first,restart_orders,restart_finished_rank,destination_checked_at_start,start_window_new_rank",
+      "+test=back_to_back,restart_partner_first,restart_orders,restart_finished_rank,destination_checked_at_start,start_window_new_rank,core_reset_old_grants_late",
       "+test=rounds,restart_timeout,restart_open_frame,early_grants_judged,stopped_id_ignored,config_written_while_running,old_rank_grants_dropped",
       "+test=operations",
-      "+test=skew_window,mixed_start_column,clause49_lanes",
+      "+test=skew_window,mixed_start_column,clause49_lanes,stopped_rank_abandoned_grants,interleaved_attempt_grants",
       "+test=idle_rank_retry,protocol,timeout_tx_stall"
     ]
   },
--- a/tb/cxe_tb_pkg.sv
+++ b/tb/cxe_tb_pkg.sv
@@ -41,7 +41,7 @@
   localparam logic [7:0] REG_CNT_STALE = 8'h28;
   localparam logic [7:0] REG_CNT_LANE = 8'h2C;
   localparam logic [7:0] REG_IRQ_STATUS = 8'h30;
-  localparam logic [31:0] ID_VALUE = 32'h5C3E_0005;
+  localparam logic [31:0] ID_VALUE = 32'h5C3E_0006;
 
   // ERROR CAUSES
   localparam int CAUSE_CRC = 0;
--- a/tb/sucrose_cxe_tb.sv
+++ b/tb/sucrose_cxe_tb.sv
@@ -5275,6 +5275,477 @@
     finish_early(record, what);
   endtask
 
+  // GRANTS OF OPERATIONS THAT THIS RANK WILL NOT RUN
+  // A partner's grant of an operation that this rank will never run (one of an attempt that the
+  // group abandoned, or one still in flight after a core reset) must not hold the table for its
+  // destination once grants of a later id arrive for another one.
+  function automatic link_item_t foreign_grant(int record, logic [7:0] id, logic [11:0] destination, int chunk,
+                                               int round);
+    link_item_t entry;
+    entry = remote_item(record, ITEM_GRANT, chunk, round);
+    entry.op_id = id;
+    entry.destination = destination;
+    entry.source = destination ^ 12'(1 << round);
+    entry.tracked = 1'b0;
+    return entry;
+  endfunction
+
+  task automatic settle_grants(int unexpected, string what);
+    wait_link_quiet(100);
+    wait_hclk(40);
+    check_counters(0, unexpected, 0, 0, 0, what);
+  endtask
+
+  task automatic finish_with_rank(output int record, input string name, logic [7:0] id, logic [11:0] rank,
+                                  int chunks, string what);
+    record = next_record();
+    prepare_op(record, name, id, chunks);
+    op_rank[record] = int'(rank);
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_op(record, 10000.0);
+    check_counters(0, 0, 0, 0, 0, what);
+  endtask
+
+  // The rank is done with OP_ID 45. The round-0 partner sends one grant of the next attempt (46,
+  // same RANK), which the group abandons. The retry (106) gives this rank another RANK, and a
+  // grant of 46 that was still in flight arrives after the retry's grants.
+  task automatic run_abandoned_attempt_grants();
+    int record;
+    logic [11:0] done_rank;
+    string what;
+    what = "grants of an abandoned attempt";
+    read_counters(counters);
+    finish_with_rank(record, "k1_fsum", 8'd45, 12'hD8B, 2, {what, ": finished operation"});
+    done_rank = 12'(op_rank[record]);
+
+    // abandoned attempt
+    judge_link_item(foreign_grant(record, 8'd46, done_rank, 0, 0), 0, 0, {what, ": grant of id 46"});
+
+    // retry, then the late grant
+    record = next_record();
+    prepare_op(record, "k1_fsum", 8'd106, 5);
+    op_rank[record] = 12'h50A;
+    send_early_grants(record, 1, what);
+    judge_link_item(foreign_grant(record, 8'd46, done_rank, 1, 0), 0, 0, {what, ": late grant of id 46"});
+    reg_expect(REG_STATUS, 32'h7, 32'h2, {what, ": DONE without ERROR"});
+
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_early(record, what);
+    next_op_id = 8'd107;
+  endtask
+
+  // The same with the RANK kept: the retry's grants are entered for the abandoned attempt's
+  // destination, and a late grant of the abandoned attempt for the entry of chunk 1 must not take
+  // it over, or that chunk waits for good.
+  task automatic run_abandoned_attempt_same_rank();
+    int record;
+    logic [11:0] done_rank;
+    string what;
+    what = "grants of an abandoned attempt with the RANK kept";
+    read_counters(counters);
+    finish_with_rank(record, "k1_fsum", 8'd61, 12'h2C4, 2, {what, ": finished operation"});
+    done_rank = 12'(op_rank[record]);
+
+    // abandoned attempt
+    judge_link_item(foreign_grant(record, 8'd62, done_rank, 0, 0), 0, 0, {what, ": grant of id 62"});
+
+    // retry, then the late grant
+    record = next_record();
+    prepare_op(record, "k1_fsum", 8'd90, 5);
+    op_rank[record] = int'(done_rank);
+    send_early_grants(record, 1, what);
+    judge_link_item(foreign_grant(record, 8'd62, done_rank, 1, 0), 0, 0, {what, ": late grant of id 62"});
+    reg_expect(REG_STATUS, 32'h7, 32'h2, {what, ": DONE without ERROR"});
+
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_early(record, what);
+    next_op_id = 8'd91;
+  endtask
+
+  // The operation with OP_ID 73 stops on a DMA framing error. The next attempt (104, same RANK)
+  // sends two grants and is abandoned, and the operation after it (134) takes another RANK and
+  // sends its 16 grants before the START.
+  task automatic run_stopped_rank_abandoned_grants();
+    int record;
+    logic [11:0] stopped_rank;
+    string what;
+    what = "grants of an abandoned attempt at a stopped rank";
+    read_counters(counters);
+    record = next_record();
+    prepare_op(record, "k1_fsum", 8'd73, 2);
+    op_rank[record] = 12'h318;
+    stop_with_grants_held(record, {what, ": stop"});
+    stopped_rank = 12'(op_rank[record]);
+
+    // abandoned attempt
+    for (int chunk = 0; chunk < 2; chunk++) begin
+      push_item(foreign_grant(record, 8'd104, stopped_rank, chunk, 0));
+    end
+    settle_grants(0, {what, ": grants of id 104"});
+
+    // next operation, then a late grant of the abandoned attempt
+    record = next_record();
+    prepare_op(record, "k1_long", 8'd134, 16);
+    op_rank[record] = 12'h095;
+    partner_grants_first(record, what);
+    judge_link_item(foreign_grant(record, 8'd104, stopped_rank, 2, 0), 0, 0, {what, ": late grant of id 104"});
+    reg_expect(REG_ERR_CAUSE, 32'h7F, 32'h40, {what, ": ERR_CAUSE before the restart"});
+
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_early(record, what);
+    next_op_id = 8'd135;
+  endtask
+
+  // The core alone is reset while an operation runs. The partners are not reset, so grants of
+  // that operation are still on their way once the lanes have realigned.
+  task automatic reset_in_operation(output int record, input logic [7:0] id, logic [11:0] rank, string what);
+    record = next_record();
+    prepare_op(record, "k3_fsum", id, 3);
+    op_rank[record] = int'(rank);
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    wait_frames_flowing(record, 2);
+    note({what, ": core reset in mid-operation"});
+    core_reset_alone();
+    tx_open = 1'b0;
+    wr_open = 1'b0;
+    wait_core(200);
+    read_counters(counters);
+    wait_aligned(what);
+  endtask
+
+  // Three grants of the reset operation (123) arrive at the idle rank, and then the 27 grants of
+  // the next one (132), which gives this rank another RANK.
+  task automatic run_core_reset_grants_in_flight();
+    int record;
+    logic [11:0] reset_rank;
+    string what;
+    what = "grants in flight over a core reset";
+    read_counters(counters);
+    reset_in_operation(record, 8'd123, 12'h5FB, what);
+    reset_rank = 12'(op_rank[record]);
+
+    // grants of the reset operation
+    for (int round = 0; round < 3; round++) begin
+      push_item(foreign_grant(record, 8'd123, reset_rank, 2 - round, round));
+    end
+    settle_grants(0, {what, ": grants of the reset operation"});
+
+    // next operation
+    record = next_record();
+    prepare_op(record, "window_k3", 8'd132, WINDOW);
+    op_rank[record] = 12'h241;
+    send_partner_grants(record, what);
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_early(record, what);
+    next_op_id = 8'd133;
+  endtask
+
+  // The same reset, with the next operation's grants first and the reset operation's after them.
+  // Those are older than the next operation's id and carry another destination.
+  task automatic run_core_reset_old_grants_late();
+    int record;
+    logic [11:0] reset_rank;
+    string what;
+    what = "grants of the reset operation after the next one's";
+    read_counters(counters);
+    reset_in_operation(record, 8'h85, 12'h6E4, what);
+    reset_rank = 12'(op_rank[record]);
+    record = next_record();
+    prepare_op(record, "k1_fsum", 8'h8C, 4);
+    op_rank[record] = 12'h1B7;
+    send_early_grants(record, 1, what);
+
+    // grants of the reset operation
+    for (int round = 0; round < 3; round++) begin
+      push_item(foreign_grant(record, 8'h85, reset_rank, round, round));
+    end
+    settle_grants(0, {what, ": grants of the reset operation"});
+
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_early(record, what);
+    next_op_id = 8'h8D;
+  endtask
+
+  // At a done rank, the group abandons one attempt after another before this rank starts, and
+  // the grants of each attempt arrive on consecutive columns with those of the attempt after it,
+  // the two alternating. The abandoned attempt had another RANK and grants round-1 entries, and
+  // the later one keeps this rank's RANK and grants round-0 entries. Columns reach the parser at
+  // about 0.6 per core_clk cycle, so only some pairs fall in consecutive cycles, where a grant is
+  // judged against the one before it rather than against the registered choice. The tries are
+  // repeated for that reason, in three orders, and each ends on a count that shows what the table
+  // kept:
+  // - abandoned attempt first: a grant of its id sent twice for the chosen destination is older
+  //   than the choice and is dropped both times with no count
+  // - later attempt first: its first grant must still be held, so a copy of it is a duplicate
+  // - later attempt first, then a grant of its id for another destination, which is unexpected
+  // The last burst is that of the operation that then starts.
+  localparam int INTERLEAVE_TRIES = 24;
+  localparam int INTERLEAVE_PAIRS = 2;          // grants of each attempt in a try
+  localparam logic [11:0] INTERLEAVE_RANK = 12'h2B6;
+  localparam logic [11:0] ABANDONED_RANK = 12'h375;
+
+  task automatic run_interleaved_attempt_grants();
+    int record;
+    int order;
+    logic [7:0] abandoned_id;
+    logic [7:0] later_id;
+    string what;
+    read_counters(counters);
+    finish_with_rank(record, "k2_fsum", next_op_id, INTERLEAVE_RANK, 2,
+                     "grants of two operations interleaved: finished operation");
+    later_id = op_id[record];
+    record = next_record();
+    prepare_op(record, "k2_fsum", later_id + 8'(2 * INTERLEAVE_TRIES + 2), 4);
+    op_rank[record] = int'(INTERLEAVE_RANK);
+
+    // abandoned attempts
+    for (int try_index = 0; try_index < INTERLEAVE_TRIES; try_index++) begin
+      order = try_index % 3;
+      abandoned_id = later_id + 8'd1;
+      later_id = later_id + 8'd2;
+      what = $sformatf("grants of two operations interleaved, try %0d in order %0d", try_index, order);
+      for (int chunk = 0; chunk < INTERLEAVE_PAIRS; chunk++) begin
+        if (order != 0) begin
+          push_item(foreign_grant(record, later_id, INTERLEAVE_RANK, chunk, 0));
+        end
+        if (order == 2 && chunk == 0) begin
+          push_item(foreign_grant(record, later_id, ABANDONED_RANK, 1, 0));
+        end
+        push_item(foreign_grant(record, abandoned_id, ABANDONED_RANK, chunk, 1));
+        if (order == 0) begin
+          push_item(foreign_grant(record, later_id, INTERLEAVE_RANK, chunk, 0));
+        end
+      end
+      wait_link_quiet(8);
+      if (order == 0) begin
+        repeat (2) begin
+          push_item(foreign_grant(record, abandoned_id, INTERLEAVE_RANK, 0, 1));
+        end
+      end else if (order == 1) begin
+        push_item(foreign_grant(record, later_id, INTERLEAVE_RANK, 0, 0));
+      end
+      settle_grants(order == 0 ? 0 : 1, what);
+    end
+
+    // the operation that starts
+    abandoned_id = later_id + 8'd1;
+    what = "grants of two operations interleaved";
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      push_item(foreign_grant(record, abandoned_id, ABANDONED_RANK, chunk, 1));
+      push_remote_grant(record, chunk, 0);
+    end
+    settle_grants(0, {what, ": grants before the start"});
+    reg_expect(REG_STATUS, 32'h7, 32'h2, {what, ": DONE without ERROR"});
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_early(record, what);
+    next_op_id = op_id[record] + 8'd1;
+  endtask
+
+  // ABANDONED ENTRIES IN THE START WINDOW
+  // At a done rank, an attempt that the group abandons grants the round-1 entries for one
+  // destination, and the next operation's first early grant then chooses another one, which
+  // must empty the table. An entry left behind is taken over silently before the START and is
+  // older after its clear, but a grant of the new operation that meets it while the START waits
+  // is a grant conflict. The new operation's round-0 grants come first, and its round-1 grants
+  // then come as one burst that spans the START's arrival in the core, so that some grant meets
+  // its entry in those cycles. The STARTs are aligned to the register copy as for a new RANK,
+  // and the burst is moved against them from try to try, because the lane delay depends on
+  // the state that earlier tests left. Each try's operation is the finished one of the next.
+  localparam int WIPE_CHUNKS = 8;
+  real wipe_offsets [3] = '{-27.0, -23.0, -19.0};   // ns from the START write to the burst
+  logic [11:0] wipe_ranks [2] = '{12'h4E1, 12'h1AC};
+  localparam logic [11:0] WIPE_RANK_FLIP = 12'h0C0;          // abandoned destination against RANK
+
+  task automatic run_rechoice_wipe_start_window();
+    int record;
+    logic [7:0] abandoned_id;
+    string what;
+    read_counters(counters);
+    read_ready_armed = 1'b1;
+    finish_with_rank(record, "k1_fsum", next_op_id, wipe_ranks[1], 2,
+                     "abandoned entries in the start window: first finished operation");
+    foreach (wipe_offsets[index]) begin
+      what = $sformatf("abandoned entries in the start window, round-1 grants %0.1f ns after the START write",
+                       wipe_offsets[index]);
+      abandoned_id = op_id[record] + 8'd1;
+      record = next_record();
+      prepare_op(record, "k2_fsum", abandoned_id + 8'd1, WIPE_CHUNKS);
+      op_rank[record] = int'(wipe_ranks[index % 2]);
+
+      // abandoned attempt
+      for (int chunk = 0; chunk < WIPE_CHUNKS; chunk++) begin
+        push_item(foreign_grant(record, abandoned_id, 12'(op_rank[record]) ^ WIPE_RANK_FLIP, chunk, 1));
+      end
+      settle_grants(0, {what, ": abandoned attempt"});
+
+      // next operation
+      send_early_grants(record, 1, what);
+      program_op(record, 0, -1);
+      while (int'($floor(($realtime - read_ready_at) / hclk_period)) % COPY_CYCLE != 0) begin
+        @(posedge hclk);
+      end
+
+      // START and burst
+      fork
+        begin
+          wait_hclk(2 * COPY_CYCLE);
+          read_ready_armed = 1'b1;
+          engine_start(record, 1'b0);
+        end
+        begin
+          #(2 * COPY_CYCLE * hclk_period + wipe_offsets[index]);
+          for (int chunk = 0; chunk < WIPE_CHUNKS; chunk++) begin
+            push_remote_grant(record, chunk, 1);
+          end
+        end
+      join
+      remote_begin(record);
+      finish_op(record, 4000.0);
+      check_counters(0, 0, 0, 0, 0, what);
+    end
+    next_op_id = op_id[record] + 8'd1;
+  endtask
+
+  // BACK-TO-BACK CHOICES
+  // At a done rank, a grant of an abandoned attempt chooses another destination, and a grant of
+  // the next operation chooses RANK again right behind it. When the two reach the parser in
+  // consecutive cycles, the second choice must still empty the table, although the first one's
+  // destination is not yet registered. An entry left behind is a grant conflict for the grant of
+  // the next operation that meets it while the START waits. The START is made to wait by holding
+  // tx_ready low in the tail of the finished operation's last frame, so that the grant falls in
+  // the window whatever the lane delay. Whether the pair lands in consecutive cycles depends on
+  // where its link cycle falls against core_clk, about a third of the phases, so each try sends
+  // it at another phase after an operation of its own.
+  localparam int CHOICE_TRIES = 16;
+  localparam real PHASE_WIDTH = 0.04;                  // core cycles
+  localparam int TAIL_BEATS = 56;                      // payload beats sent before the hold
+  localparam logic [11:0] CHOICE_RANK = 12'h6B4;
+  localparam logic [11:0] ABANDONED_DESTINATION = 12'h5C9;
+
+  // Hold tx_ready in the last frame once its remaining beats fit in the framer, so that the
+  // merge can still finish and DONE comes with output left in the engine.
+  task automatic finish_with_tail_held(int record, string what);
+    real deadline;
+    int headers;
+    bit done;
+    deadline = $realtime + 3000.0;
+    headers = 0;
+    while (headers < op_chunks[record] * op_rounds[record] || !tx_open || tx_record != record
+           || tx_count < TAIL_BEATS) begin
+      step_until(deadline, {what, ": tail of the last frame"});
+      headers = 0;
+      for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+        for (int round = 0; round < op_rounds[record]; round++) begin
+          headers += engine_header_at[record][chunk][round] >= 0.0;
+        end
+      end
+    end
+    tx_ready_hold = 1'b1;
+
+    wait_until_retired(record, 3000.0, done);
+    if (!done) begin
+      fail($sformatf("%s: not reached, no DONE with the last frame held", what));
+      report_progress(record);
+      finish_run();
+    end
+    wait_status(32'hFFFF_0007, {16'(op_chunks[record]), 16'h0002}, 45, {what, ": DONE with the last frame held"});
+    if (tx_valid !== 1'b1) begin
+      fail($sformatf("%s: not reached, the framer is empty at DONE", what));
+    end
+    wait_hclk(4);
+    reg_expect(REG_IRQ_STATUS, 32'h3, 32'h1, {what, ": IRQ_STATUS after done"});
+    irq_allowed = 1'b0;
+    reg_write(REG_IRQ_STATUS, 32'h3);
+  endtask
+
+  // Wait for a link cycle whose lane-0 grid edge (from 0.2 ns) falls the given fraction of a core
+  // cycle after a core_clk edge, and return 0.15 link cycles before it. No lane has an edge then,
+  // because each stays within a tenth of a cycle of its grid and lane 3 is 0.7 cycles behind lane
+  // 0, so the next column made goes out in the chosen cycle.
+  task automatic wait_link_phase(real phase);
+    real core_edge;
+    real grid_edge;
+    real offset;
+    @(posedge core_clk);
+    core_edge = $realtime;
+    grid_edge = 0.2 + link_period * ($floor(($realtime - 0.2) / link_period) + 2.0);
+    forever begin
+      offset = (grid_edge - core_edge) / core_period;
+      offset = offset - $floor(offset);
+      if (offset >= phase && offset < phase + PHASE_WIDTH) begin
+        break;
+      end
+      grid_edge = grid_edge + link_period;
+    end
+    #(grid_edge - 0.15 * link_period - $realtime);
+  endtask
+
+  task automatic run_back_to_back_choice_wipe();
+    int record;
+    logic [7:0] finished_id;
+    string what;
+    read_counters(counters);
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    op_rank[record] = int'(CHOICE_RANK);
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_with_tail_held(record, "back-to-back choices: first finished operation");
+
+    for (int try_index = 0; try_index < CHOICE_TRIES; try_index++) begin
+      what = $sformatf("back-to-back choices, try %0d", try_index);
+      finished_id = op_id[record];
+      record = next_record();
+      prepare_op(record, "k1_fsum", finished_id + 8'd2, 2);
+      op_rank[record] = int'(CHOICE_RANK);
+      program_op(record, 0, -1);
+
+      // choices in adjacent columns
+      wait_link_phase(real'((try_index * 5) % CHOICE_TRIES) / CHOICE_TRIES);
+      push_item(foreign_grant(record, finished_id + 8'd1, ABANDONED_DESTINATION, 1, 0));
+      push_remote_grant(record, 0, 0);
+      wait_link_quiet(60);
+
+      // START behind the held port, and the grant that meets the abandoned entry
+      remote_grant_withhold[record][1][0] = 1'b1;
+      engine_start(record, 1'b0);
+      remote_begin(record);
+      wait_hclk(12);
+      push_remote_grant(record, 1, 0);
+      wait_link_quiet(60);
+      if (admitted_count != 0 || dma_rd_ready !== 1'b0) begin
+        fail($sformatf("%s: not reached, the operation started before tx_ready was released", what));
+      end
+      check_counters(0, 0, 0, 0, 0, {what, ": grant while the START waits"});
+      tx_ready_hold = 1'b0;
+
+      if (try_index == CHOICE_TRIES - 1) begin
+        finish_op(record, 3000.0);
+      end else begin
+        finish_with_tail_held(record, what);
+      end
+      check_counters(0, 0, 0, 0, 0, what);
+    end
+    next_op_id = op_id[record] + 8'd1;
+  endtask
+
   // CLAUSE 49 LANES
   // The four lanes are reset while the link changes to blocks with explicit Clause 49 headers,
   // long enough that every block built before goes out during the reset. They must lock,
@@ -5455,6 +5926,14 @@
         "start_window_new_rank": run_start_window_new_rank();
         "old_rank_grants_dropped": run_old_rank_grants_dropped();
         "bad_first_grant": run_bad_first_grant();
+        "abandoned_attempt_grants": run_abandoned_attempt_grants();
+        "abandoned_attempt_same_rank": run_abandoned_attempt_same_rank();
+        "stopped_rank_abandoned_grants": run_stopped_rank_abandoned_grants();
+        "core_reset_grants_in_flight": run_core_reset_grants_in_flight();
+        "core_reset_old_grants_late": run_core_reset_old_grants_late();
+        "interleaved_attempt_grants": run_interleaved_attempt_grants();
+        "rechoice_wipe_start_window": run_rechoice_wipe_start_window();
+        "back_to_back_choice_wipe": run_back_to_back_choice_wipe();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
