--- a/design.json
+++ b/design.json
@@ -134,7 +134,7 @@
       "+test=rounds,restart_timeout,restart_open_frame,early_grants_judged,stopped_id_ignored,config_written_while_running,old_rank_grants_dropped",
       "+test=operations",
       "+test=skew_window,mixed_start_column,clause49_lanes,stopped_rank_abandoned_grants,interleaved_attempt_grants",
-      "+test=idle_rank_retry,protocol,timeout_tx_stall"
+      "+test=idle_rank_retry,protocol,timeout_tx_stall,start_window_conflict"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/cxe_tb_pkg.sv
+++ b/tb/cxe_tb_pkg.sv
@@ -41,7 +41,7 @@ package cxe_tb_pkg;
   localparam logic [7:0] REG_CNT_STALE = 8'h28;
   localparam logic [7:0] REG_CNT_LANE = 8'h2C;
   localparam logic [7:0] REG_IRQ_STATUS = 8'h30;
-  localparam logic [31:0] ID_VALUE = 32'h5C3E_0006;
+  localparam logic [31:0] ID_VALUE = 32'h5C3E_0007;
 
   // ERROR CAUSES
   localparam int CAUSE_CRC = 0;
--- a/tb/sucrose_cxe_tb.sv
+++ b/tb/sucrose_cxe_tb.sv
@@ -5746,6 +5746,315 @@ module sucrose_cxe_tb;
     next_op_id = op_id[record] + 8'd1;
   endtask
 
+  // GRANT CONFLICT WHILE A START WAITS
+  // At a done rank, the group abandons an attempt (OP_ID 58 after the done one, the same RANK)
+  // whose grants hold round-1 entries, and retries with OP_ID 19 after it. A grant of the retry
+  // that meets one of those entries while the START waits for the engine to drain is judged
+  // against the done operation's id and is a grant conflict: the operation that the START starts
+  // must stop on it (cause 5) with BUSY kept, counted once in CNT_UNEXP however many grants of the
+  // retry meet such entries in the same window, and grants of the retry that come later are
+  // dropped with no error or count. The window is first held open by holding tx_ready low in the
+  // tail of the done operation's last frame: once with one grant in it and TIMEOUT 3000, once with
+  // two and TIMEOUT 0. Then it is left at its own length of two core_clk cycles, with the STARTs
+  // aligned to the register copy, and the retry's round-1 grants come back to back as one burst
+  // that spans the START's arrival in the core, moved from try to try so that grants fall in
+  // either cycle of the window. Each try must end DONE with no count, or stopped on cause 5 with
+  // one count, and some try must stop. A grant that fails its own checks while the START waits is
+  // counted and does not stop the operation.
+  localparam int CONFLICT_CHUNKS = 8;
+  localparam logic [11:0] CONFLICT_RANK = 12'hF4A;
+  localparam logic [7:0] CONFLICT_ABANDONED_STEP = 8'd58;   // abandoned attempt after the done one
+  localparam logic [7:0] CONFLICT_RETRY_STEP = 8'd19;       // retry after the abandoned attempt
+  localparam int CONFLICT_TRIES = 11;
+  real conflict_offsets [CONFLICT_TRIES] = '{   // ns from the START write to the burst
+    -24.0, -21.0, -20.0, -19.0, -18.0, -17.0, -16.0, -15.0, -14.0, -13.0, -12.0
+  };
+
+  // Software resets the host read channel of a stopped rank before it restarts it, so the beat
+  // that the stopped operation still offers falls without moving.
+  function automatic void host_channel_reset();
+    host_enable = 1'b0;
+    host_pending = 1'b0;
+  endfunction
+
+  // The abandoned attempt's grants of the retry's chunks, round 1, for the retry's RANK.
+  task automatic abandoned_round_one(int record, logic [7:0] abandoned_id, string what);
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      push_item(foreign_grant(record, abandoned_id, 12'(op_rank[record]), chunk, 1));
+    end
+    settle_grants(0, {what, ": grants of the abandoned attempt"});
+  endtask
+
+  // The stop that the conflict gives: cause 5 alone, BUSY and ERROR with no chunk retired, one
+  // count, and none for the grants of the retry that meet the other abandoned entries after it.
+  task automatic conflict_stop(int record, int unexpected, bit [CONFLICT_CHUNKS-1:0] sent, string what);
+    expect_error(CAUSE_CONFLICT, 3000.0, what);
+    reg_expect(REG_STATUS, 32'hFFFF_0007, 32'h0000_0005, {what, ": STATUS after the stop"});
+    check_counters(0, unexpected, 0, 0, 0, {what, ": the conflict"});
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      if (!sent[chunk]) begin
+        push_remote_grant(record, chunk, 1);
+      end
+    end
+    settle_grants(0, {what, ": grants of the retry after the stop"});
+    reg_expect(REG_ERR_CAUSE, 32'h7F, 32'h20, {what, ": ERR_CAUSE after the later grants"});
+    reg_expect(REG_STATUS, 32'hFFFF_0007, 32'h0000_0005, {what, ": STATUS after the later grants"});
+    host_channel_reset();
+  endtask
+
+  task automatic held_window_conflict(bit [CONFLICT_CHUNKS-1:0] meet, logic [31:0] timeout, string what);
+    int record;
+    logic [7:0] abandoned_id;
+    read_counters(counters);
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    op_rank[record] = int'(CONFLICT_RANK);
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_with_tail_held(record, {what, ": finished operation"});
+    check_counters(0, 0, 0, 0, 0, {what, ": finished operation"});
+
+    abandoned_id = op_id[record] + CONFLICT_ABANDONED_STEP;
+    record = next_record();
+    prepare_op(record, "k2_fsum", abandoned_id + CONFLICT_RETRY_STEP, CONFLICT_CHUNKS);
+    op_rank[record] = int'(CONFLICT_RANK);
+    abandoned_round_one(record, abandoned_id, what);
+
+    // START behind the held port, the retry's round-0 grants, and the grants that meet entries
+    program_op(record, timeout, -1);
+    engine_start(record, 1'b0);
+    arm_error();
+    remote_begin(record);
+    wait_hclk(12);
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      if (meet[chunk]) begin
+        push_remote_grant(record, chunk, 1);
+      end
+    end
+    wait_link_quiet(60);
+    push_item(foreign_grant(record, op_id[record], CONFLICT_RANK ^ 12'h0C0, 0, 0));
+    wait_link_quiet(60);
+    wait_hclk(40);
+    if (admitted_count != 0 || dma_rd_ready !== 1'b0 || irq_rises != error_baseline) begin
+      fail($sformatf("%s: not reached, the operation started before tx_ready was released", what));
+    end
+    check_counters(0, 1, 0, 0, 0, {what, ": grants while the START waits, and one for another destination after them"});
+    tx_ready_hold = 1'b0;
+    conflict_stop(record, 0, meet, what);
+    next_op_id = op_id[record] + 8'd1;
+  endtask
+
+  // A grant that fails its own checks while the START waits (here one for another destination
+  // than the START's RANK) is counted in CNT_UNEXP and dropped, and the operation runs on.
+  task automatic held_window_unexpected(string what);
+    int record;
+    logic [7:0] finished_id;
+    read_counters(counters);
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    op_rank[record] = int'(CONFLICT_RANK);
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_with_tail_held(record, {what, ": finished operation"});
+    check_counters(0, 0, 0, 0, 0, {what, ": finished operation"});
+    finished_id = op_id[record];
+
+    record = next_record();
+    prepare_op(record, "k1_fsum", finished_id + 8'd1, 2);
+    op_rank[record] = int'(CONFLICT_RANK);
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    wait_hclk(12);
+    push_item(foreign_grant(record, op_id[record], CONFLICT_RANK ^ 12'h0C0, 1, 0));
+    wait_link_quiet(60);
+    wait_hclk(40);
+    if (admitted_count != 0 || dma_rd_ready !== 1'b0) begin
+      fail($sformatf("%s: not reached, the operation started before tx_ready was released", what));
+    end
+    check_counters(0, 1, 0, 0, 0, {what, ": grant while the START waits"});
+    tx_ready_hold = 1'b0;
+    finish_op(record, 4000.0);
+    check_counters(0, 0, 0, 0, 0, what);
+    next_op_id = op_id[record] + 8'd1;
+  endtask
+
+  // A START with another RANK than the table's destination empties the table in its first two
+  // cycles, and a grant that the parser judged against the old destination before the START can
+  // still meet an abandoned attempt's entry there. The wipe drops both, so the operation must not
+  // stop on a grant conflict. One grant of another abandoned attempt for the old destination is
+  // moved against the START's arrival from try to try. It is judged after the START in the later
+  // tries, where it fails the destination check and, once its verdict falls after the start,
+  // stops the operation with cause 1 (interface, Errors after a stop).
+  localparam int WIPE_TRIES = 16;
+  localparam real WIPE_FIRST = -16.0;    // ns from the START write to the grant
+  localparam real WIPE_STEP = 0.4;       // ns
+
+  task automatic wipe_window_tries();
+    int record;
+    int done_count;
+    int stop_count;
+    logic [7:0] abandoned_id;
+    logic [11:0] old_rank;
+    logic [31:0] cause;
+    logic [31:0] status;
+    logic [15:0] now_counters [4];
+    real deadline;
+    real offset;
+    string what;
+    read_counters(counters);
+    read_ready_armed = 1'b1;
+    finish_with_rank(record, "k1_fsum", next_op_id, CONFLICT_RANK, 2,
+                     "START with another RANK over abandoned entries: first finished operation");
+    done_count = 0;
+    stop_count = 0;
+    for (int try_index = 0; try_index < WIPE_TRIES; try_index++) begin
+      offset = WIPE_FIRST + WIPE_STEP * try_index;
+      what = $sformatf("START with another RANK over abandoned entries, a grant for the old one %0.1f ns after the START write",
+                       offset);
+      old_rank = 12'(op_rank[record]);
+      abandoned_id = op_id[record] + CONFLICT_ABANDONED_STEP;
+      record = next_record();
+      prepare_op(record, "k1_fsum", abandoned_id + CONFLICT_RETRY_STEP, 2);
+      op_rank[record] = int'(old_rank ^ 12'h0C0);
+      for (int chunk = 0; chunk < 2; chunk++) begin
+        push_item(foreign_grant(record, abandoned_id, old_rank, chunk, 1));
+      end
+      settle_grants(0, {what, ": grants of the abandoned attempt"});
+      program_op(record, 0, -1);
+      while (int'($floor(($realtime - read_ready_at) / hclk_period)) % COPY_CYCLE != 0) begin
+        @(posedge hclk);
+      end
+
+      // START and the grant
+      fork
+        begin
+          wait_hclk(3 * COPY_CYCLE);
+          read_ready_armed = 1'b1;
+          engine_start(record, 1'b0);
+          arm_error();
+        end
+        begin
+          #(3 * COPY_CYCLE * hclk_period + offset);
+          push_item(foreign_grant(record, abandoned_id + 8'd1, old_rank, 0, 1));
+        end
+      join
+      remote_begin(record);
+      deadline = $realtime + 4000.0;
+      while (irq_rises == error_baseline) begin
+        step_until(deadline, {what, ": a stop or DONE"});
+      end
+      wait_hclk(4);
+      reg_read(REG_STATUS, status);
+      if (status[2] === 1'b1) begin
+        reg_read(REG_ERR_CAUSE, cause);
+        if (cause[6:0] !== 7'h02) begin
+          fail($sformatf("%s: stopped with ERR_CAUSE %02h, where only a late destination check (cause 1) may stop it",
+                         what, cause[6:0]));
+        end
+        expect_error(CAUSE_UNEXPECTED, 1000.0, what);
+        check_counters(0, 1, 0, 0, 0, what);
+        host_channel_reset();
+        stop_count++;
+        finish_with_rank(record, "k1_fsum", op_id[record] + 8'd1, 12'(op_rank[record]), 2,
+                         {what, ": finished operation"});
+      end else begin
+        error_expected = 1'b0;
+        finish_op(record, 4000.0);
+        read_counters(now_counters);
+        if (int'(now_counters[1]) - int'(counters[1]) > 1) begin
+          fail($sformatf("%s: CNT_UNEXP moved by %0d for one grant", what, int'(now_counters[1]) - int'(counters[1])));
+        end
+        counters = now_counters;
+        done_count++;
+      end
+    end
+    note($sformatf("START with another RANK over abandoned entries: %0d finished operations and %0d stops on cause 1",
+                   done_count, stop_count));
+    next_op_id = op_id[record] + 8'd1;
+  endtask
+
+  task automatic run_start_window_conflict();
+    int record;
+    int stops;
+    int finishes;
+    logic [7:0] abandoned_id;
+    real deadline;
+    logic [31:0] status;
+    string what;
+    held_window_unexpected("grant for another destination while a held START waits");
+    wipe_window_tries();
+    held_window_conflict(CONFLICT_CHUNKS'(1 << 5), 32'd3000, "grant conflict while a held START waits");
+    held_window_conflict(CONFLICT_CHUNKS'(8'b1000_0100), 32'd0,
+                         "two grant conflicts while a held START waits, TIMEOUT 0");
+
+    // the window at its own length
+    read_counters(counters);
+    read_ready_armed = 1'b1;
+    finish_with_rank(record, "k1_fsum", next_op_id, CONFLICT_RANK, 2,
+                     "grant conflict in a START's own window: first finished operation");
+    stops = 0;
+    finishes = 0;
+    foreach (conflict_offsets[index]) begin
+      what = $sformatf("grant conflict in a START's own window, round-1 grants %0.1f ns after the START write",
+                       conflict_offsets[index]);
+      abandoned_id = op_id[record] + CONFLICT_ABANDONED_STEP;
+      record = next_record();
+      prepare_op(record, "k2_fsum", abandoned_id + CONFLICT_RETRY_STEP, CONFLICT_CHUNKS);
+      op_rank[record] = int'(CONFLICT_RANK);
+      abandoned_round_one(record, abandoned_id, what);
+      send_early_grants(record, 1, what);
+      program_op(record, 0, -1);
+      while (int'($floor(($realtime - read_ready_at) / hclk_period)) % COPY_CYCLE != 0) begin
+        @(posedge hclk);
+      end
+
+      // START and burst
+      fork
+        begin
+          wait_hclk(3 * COPY_CYCLE);
+          read_ready_armed = 1'b1;
+          engine_start(record, 1'b0);
+          arm_error();
+        end
+        begin
+          #(3 * COPY_CYCLE * hclk_period + conflict_offsets[index]);
+          for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+            push_remote_grant(record, chunk, 1);
+          end
+        end
+      join
+      remote_begin(record);
+
+      // the stop or DONE
+      deadline = $realtime + 4000.0;
+      while (irq_rises == error_baseline) begin
+        step_until(deadline, {what, ": a stop or DONE"});
+      end
+      wait_hclk(4);
+      reg_read(REG_STATUS, status);
+      if (status[2] === 1'b1) begin
+        note($sformatf("%s: a grant met an abandoned entry while the START waited", what));
+        conflict_stop(record, 1, '1, what);
+        stops++;
+        finish_with_rank(record, "k1_fsum", op_id[record] + 8'd1, CONFLICT_RANK, 2, {what, ": finished operation"});
+      end else begin
+        note($sformatf("%s: no grant met an abandoned entry while the START waited", what));
+        error_expected = 1'b0;
+        finish_op(record, 4000.0);
+        check_counters(0, 0, 0, 0, 0, what);
+        finishes++;
+      end
+    end
+    note($sformatf("grant conflict in a START's own window: %0d stops and %0d finished operations", stops, finishes));
+    if (stops == 0) begin
+      fail("grant conflict in a START's own window: not reached, no grant met an abandoned entry in the window");
+    end
+    next_op_id = op_id[record] + 8'd1;
+  endtask
+
   // CLAUSE 49 LANES
   // The four lanes are reset while the link changes to blocks with explicit Clause 49 headers,
   // long enough that every block built before goes out during the reset. They must lock,
@@ -5934,6 +6243,7 @@ module sucrose_cxe_tb;
         "interleaved_attempt_grants": run_interleaved_attempt_grants();
         "rechoice_wipe_start_window": run_rechoice_wipe_start_window();
         "back_to_back_choice_wipe": run_back_to_back_choice_wipe();
+        "start_window_conflict": run_start_window_conflict();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
