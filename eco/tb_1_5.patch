--- a/design.json
+++ b/design.json
@@ -124,17 +124,17 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=latency",
-      "+test=reset_core,irq_core_reset_done,irq_core_reset_error",
-      "+test=reset_hclk,reset_hclk_first_cycle,reset_hclk_early_error,irq_short_ops",
+      "+test=latency,bad_first_grant",
+      "+test=reset_core,irq_core_reset_done,start_clear_grants,irq_core_reset_error,partners_before_config",
+      "+test=reset_hclk,reset_hclk_first_cycle,reset_hclk_early_error,irq_short_ops,hclk_reset_done_rank,start_lost_to_hclk_reset",
       "+test=reset_lanes,restart_open_frame_lane,lane_loss_in_flush",
       "+test=errors_link,timeout_boundary,timeout_next_round,stop_status",
       "+test=early_grants_power_up,early_grants_core_reset,early_grants_new_rank,early_grants_mixed,errors_frame",
-      "+test=back_to_back,restart_partner_first,restart_orders,restart_finished_rank",
-      "+test=rounds,restart_timeout,restart_open_frame,early_grants_judged,stopped_id_ignored,config_written_while_running",
+      "+test=back_to_back,restart_partner_first,restart_orders,restart_finished_rank,destination_checked_at_start,start_window_new_rank",
+      "+test=rounds,restart_timeout,restart_open_frame,early_grants_judged,stopped_id_ignored,config_written_while_running,old_rank_grants_dropped",
       "+test=operations",
       "+test=skew_window,mixed_start_column,clause49_lanes",
-      "+test=protocol,timeout_tx_stall"
+      "+test=idle_rank_retry,protocol,timeout_tx_stall"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/cxe_tb_pkg.sv
+++ b/tb/cxe_tb_pkg.sv
@@ -41,7 +41,7 @@
   localparam logic [7:0] REG_CNT_STALE = 8'h28;
   localparam logic [7:0] REG_CNT_LANE = 8'h2C;
   localparam logic [7:0] REG_IRQ_STATUS = 8'h30;
-  localparam logic [31:0] ID_VALUE = 32'h5C3E_0004;
+  localparam logic [31:0] ID_VALUE = 32'h5C3E_0005;
 
   // ERROR CAUSES
   localparam int CAUSE_CRC = 0;
--- a/tb/sucrose_cxe_tb.sv
+++ b/tb/sucrose_cxe_tb.sv
@@ -472,6 +472,12 @@
         override_lane = 3;
         override_block = {beat[64*3 +: 64], SYNC_DATA};
       end
+      // One bit of the destination and the same bit of the source flip after the CRC, so that
+      // the fields of a bad grant still pass the checks that need no CRC.
+      if (item.inject == INJECT_BAD_CRC) begin
+        beat[84 + 5] = ~beat[84 + 5];
+        beat[72 + 5] = ~beat[72 + 5];
+      end
       if (item.tracked) begin
         tag = make_tag(TAG_GRANT, item.record, item.round, item.chunk);
       end
@@ -4662,11 +4668,12 @@
     check_counters(0, unexpected, stale, 0, 0, what);
   endtask
 
-  // The rank finishes an operation of id X and takes the next configuration with OP_ID X + 2,
-  // another RANK, K and operation. Single grants and a frame with the next operation's ranks
-  // arrive before the START. Those of X are ignored, a grant of X + 1 is older than the next
-  // OP_ID, and a grant of the next id with a round or operation outside the next operation is
-  // unexpected, without an error.
+  // The rank finishes an operation of id X and the next configuration, with OP_ID X + 2 and
+  // another RANK, K and operation, is written. Single grants and a frame arrive before the START.
+  // A rank that runs no operation judges a grant on its own fields and never against the
+  // registers, so a grant of X + 2 with a round or operation outside the next operation is
+  // entered without a count. Once the good early grants have fixed the destination, a grant for
+  // another destination is unexpected.
   task automatic run_early_grants_judged();
     int finished_record;
     int record;
@@ -4687,23 +4694,40 @@
     entry.kind = ITEM_DATA;
     judge_link_item(entry, 0, 0, "judged at a done rank: data frame of the finished id");
 
-    // id between the two
+    // older id
     entry.kind = ITEM_GRANT;
-    entry.op_id = finished_id + 8'd1;
-    judge_link_item(entry, 0, 1, "judged at a done rank: grant older than the next OP_ID");
+    entry.op_id = finished_id - 8'd1;
+    judge_link_item(entry, 0, 1, "judged at a done rank: grant older than the finished id");
+
+    // own fields
+    entry = remote_item(record, ITEM_GRANT, 0, 0);
+    entry.source = entry.destination ^ 12'h003;
+    entry.tracked = 1'b0;
+    judge_link_item(entry, 1, 0, "judged at a done rank: grant whose source is not the partner of its destination");
+    entry.round = 4'd12;
+    entry.source = entry.destination;
+    judge_link_item(entry, 1, 0, "judged at a done rank: grant of round 12");
 
-    // next id outside the next operation
+    // rounds and operation unchecked
+    // Both go to entries that the next operation never reads, so they are not used.
     entry = remote_item(record, ITEM_GRANT, 0, op_rounds[record]);
     entry.tracked = 1'b0;
-    judge_link_item(entry, 1, 0, "judged at a done rank: grant of the next id with its round not below K");
-    entry = remote_item(record, ITEM_GRANT, 1, 0);
+    judge_link_item(entry, 0, 0, "judged at a done rank: grant of the next id with its round not below K");
+    entry = remote_item(record, ITEM_GRANT, op_chunks[record] + 1, 0);
     entry.operation = 2'(op_operation[record] ^ 1);
     entry.tracked = 1'b0;
-    judge_link_item(entry, 1, 0, "judged at a done rank: grant of the next id for another operation");
+    judge_link_item(entry, 0, 0, "judged at a done rank: grant of the next id for another operation");
+
+    // second destination
+    send_early_grants(record, 1, "judged at a done rank");
+    entry = remote_item(record, ITEM_GRANT, 0, 1);
+    entry.destination = entry.destination ^ 12'h010;
+    entry.source = entry.destination ^ 12'h002;
+    entry.tracked = 1'b0;
+    judge_link_item(entry, 1, 0, "judged at a done rank: grant for a second destination");
     reg_expect(REG_STATUS, 32'h7, 32'h2, "judged at a done rank: DONE without ERROR");
     reg_expect(REG_ERR_CAUSE, 32'h7F, 32'h0, "judged at a done rank: ERR_CAUSE");
 
-    send_early_grants(record, 1, "judged at a done rank");
     engine_start(record, 1'b0);
     remote_begin(record);
     finish_early(record, "judged at a done rank");
@@ -4807,6 +4831,450 @@
     check_counters(0, 0, 0, 0, 0, "configuration written while running: next operation");
   endtask
 
+  // GRANTS OF THE NEXT OPERATION AGAINST AN EMPTY REGISTER FILE
+  // The partners' grants reach this rank while its registers do not describe the next
+  // operation. They must be kept and used all the same.
+  task automatic hclk_reset_pulse(int cycles);
+    #(hclk_period * 0.4);
+    hrst_n = 1'b0;
+    irq_allowed = 1'b0;
+    wait_hclk(cycles);
+    #(hclk_period * 0.1);
+    hrst_n = 1'b1;
+    wait_hclk(6);
+  endtask
+
+  // Grants of every chunk of the window and every round, sent once.
+  task automatic send_partner_grants(int record, string what);
+    real deadline;
+    int chunks;
+    chunks = op_chunks[record] < WINDOW ? op_chunks[record] : WINDOW;
+    for (int chunk = 0; chunk < chunks; chunk++) begin
+      for (int round = 0; round < op_rounds[record]; round++) begin
+        push_remote_grant(record, chunk, round);
+      end
+    end
+    deadline = $realtime + 3000.0;
+    for (int chunk = 0; chunk < chunks; chunk++) begin
+      for (int round = 0; round < op_rounds[record]; round++) begin
+        while (remote_grant_at[record][chunk][round] < 0.0) begin
+          step_until(deadline, {what, ": partner grants before the start"});
+        end
+      end
+    end
+    wait_core(40);
+    wait_hclk(40);
+    check_counters(0, 0, 0, 0, 0, {what, ": grants before the start"});
+  endtask
+
+  // The rank is done with RANK and OP_CFG of the next operation written when the register file
+  // is reset, so the grants arrive while RANK and OP_CFG read 0.
+  task automatic run_hclk_reset_done_rank();
+    int record;
+    start_op("k2_fsum", 2, 0, record);
+    finish_op(record, 10000.0);
+    read_counters(counters);
+    record = next_record();
+    prepare_op(record, "k2_fsum", next_op_id, 5);
+    next_op_id++;
+    program_op(record, 0, -1);
+    wait_hclk(20);
+    @(posedge hclk);
+    hclk_reset_pulse(7);
+    reg_expect(REG_RANK, 32'hFFF, 32'h0, "hclk reset at a done rank: RANK");
+    reg_expect(REG_OP_CFG, 32'hFFFF, 32'h0, "hclk reset at a done rank: OP_CFG");
+    send_partner_grants(record, "hclk reset at a done rank");
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_early(record, "hclk reset at a done rank");
+  endtask
+
+  // START is written a few hclk cycles before hrst_n falls, so it may be lost. The partner's
+  // grants arrive after the reset, and software then writes the configuration and START again.
+  // The second START is ignored where the first one reached the core. An offset of 0 drops
+  // hrst_n in the data phase of the START write.
+  localparam int LOST_START_TRIES = 4;
+  int lost_start_offsets [LOST_START_TRIES] = '{0, 2, 4, 9};   // hclk cycles from START to the reset
+
+  task automatic run_start_lost_to_hclk_reset();
+    int record;
+    int lost;
+    string what;
+    logic [31:0] status;
+    reg_expect(REG_STATUS, 32'h5, 32'h0, "START lost to an hclk reset: no operation running");
+    read_counters(counters);
+    lost = 0;
+    foreach (lost_start_offsets[index]) begin
+      what = $sformatf("START %0d hclk cycles before an hclk reset", lost_start_offsets[index]);
+      record = next_record();
+      prepare_op(record, "k1_fsum", next_op_id, 2);
+      next_op_id++;
+      program_op(record, 0, -1);
+      wait_hclk(10);
+      fork
+        engine_start(record, 1'b0);
+        begin
+          do begin
+            @(posedge hclk);
+          end while (!(ahb_htrans == 2'b10 && ahb_hwrite && ahb_haddr[7:0] == REG_CTRL));
+          wait_hclk(lost_start_offsets[index]);
+          hclk_reset_pulse(6);
+        end
+      join
+      send_partner_grants(record, what);
+      reg_read(REG_STATUS, status);
+      if (status[0] === 1'b0) begin
+        lost++;
+      end
+      note($sformatf("%s: START %s", what, status[0] === 1'b0 ? "lost" : "taken"));
+
+      // second START
+      program_op(record, 0, -1);
+      irq_allowed = 1'b1;
+      reg_write(REG_CTRL, 32'h7);
+      remote_begin(record);
+      finish_early(record, what);
+    end
+    if (lost == 0) begin
+      fail("START lost to an hclk reset: not reached, every START reached the core");
+    end
+  endtask
+
+  // The partners start first: (i) at a rank idle since a core reset whose registers are at their
+  // reset values, with an OP_ID that would be older than 0, and (ii) at the rank that is then
+  // done, when the next operation takes another RANK.
+  task automatic run_partners_before_config();
+    int record;
+    reg_expect(REG_STATUS, 32'h7, 32'h0, "partners before the configuration: idle since a core reset");
+    @(posedge hclk);
+    hclk_reset_pulse(6);
+    foreach (hclk_side_registers[index]) begin
+      reg_expect(hclk_side_registers[index], 32'hFFFF_FFFF, 32'h0, "partners before the configuration: register");
+    end
+    read_counters(counters);
+
+    // idle since the resets
+    record = next_record();
+    prepare_op(record, "k1_fsum", 8'hC6, 4);
+    op_rank[record] = 12'h9B5;
+    send_partner_grants(record, "partners before the configuration at an idle rank");
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_early(record, "partners before the configuration at an idle rank");
+
+    // done, another RANK
+    record = next_record();
+    prepare_op(record, "k1_fsum", 8'hC7, 4);
+    op_rank[record] = 12'h26A;
+    send_partner_grants(record, "partners before the configuration at a done rank");
+    program_op(record, 0, -1);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_early(record, "partners before the configuration at a done rank");
+    next_op_id = 8'hC8;
+  endtask
+
+  // GRANTS AROUND THE START'S CLEAR
+  // The partners' grants of every chunk and round are queued as one burst shortly before the
+  // START, so that they reach the parser on consecutive columns around the cycle in which the
+  // start clears the engine. That cycle cannot be seen at the ports, so the burst is repeated at
+  // several distances from the START write. The first try is at a rank idle since a core reset,
+  // and the later ones at a done rank that takes another RANK each time.
+  localparam int CLEAR_TRIES = 4;
+  localparam int CLEAR_CHUNKS = 8;
+  int clear_offsets [CLEAR_TRIES] = '{3, 6, 9, 12};   // hclk cycles from the burst to the START
+  logic [11:0] clear_ranks [2] = '{12'hCA3, 12'h35C};
+
+  task automatic run_start_clear_grants();
+    int record;
+    string what;
+    reg_expect(REG_STATUS, 32'h7, 32'h0, "grants around the start's clear: idle since a core reset");
+    read_counters(counters);
+    next_op_id = 8'h97;
+    foreach (clear_offsets[index]) begin
+      what = $sformatf("grants around the start's clear, burst %0d hclk cycles ahead", clear_offsets[index]);
+      record = next_record();
+      prepare_op(record, "k2_fsum", next_op_id, CLEAR_CHUNKS);
+      next_op_id++;
+      op_rank[record] = int'(clear_ranks[index % 2]);
+      program_op(record, 0, -1);
+      wait_hclk(12);
+      for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+        for (int round = 0; round < op_rounds[record]; round++) begin
+          push_remote_grant(record, chunk, round);
+        end
+      end
+      wait_hclk(clear_offsets[index]);
+      engine_start(record, 1'b0);
+      remote_begin(record);
+      finish_op(record, 10000.0);
+      check_counters(0, 0, 0, 0, 0, what);
+    end
+  endtask
+
+  // EARLY GRANTS OF ANOTHER DESTINATION
+  // At a done rank, early grants of the next id arrive for one destination, and the START then
+  // takes another RANK. The START drops them, so each chunk waits until the partner of the new
+  // RANK grants it.
+  localparam int DESTINATION_WAIT = 300;   // core cycles with the partner's grants held back
+
+  task automatic run_destination_checked_at_start();
+    int record;
+    logic [11:0] early_rank;
+    link_item_t entry;
+    reg_expect(REG_STATUS, 32'h7, 32'h2, "destination checked at the start: done rank");
+    read_counters(counters);
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 2);
+    next_op_id++;
+    early_rank = 12'(op_rank[record] ^ 12'h404);
+    program_op(record, 0, -1);
+    reg_write(REG_RANK, 32'(early_rank));
+    wait_hclk(20);
+
+    // first destination
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      entry = remote_item(record, ITEM_GRANT, chunk, 0);
+      entry.destination = early_rank;
+      entry.source = early_rank ^ 12'h001;
+      entry.tracked = 1'b0;
+      push_item(entry);
+      remote_grant_withhold[record][chunk][0] = 1'b1;
+    end
+    wait_link_quiet(100);
+    wait_hclk(40);
+    check_counters(0, 0, 0, 0, 0, "destination checked at the start: grants of the first destination");
+
+    // START with another RANK
+    reg_write(REG_RANK, 32'(op_rank[record]));
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    release_withheld_grants(record, "destination checked at the start");
+    finish_early(record, "destination checked at the start");
+  endtask
+
+  // The chunks whose round-0 grant the partner holds back must not be sent before it comes.
+  task automatic release_withheld_grants(int record, string what);
+    while (admit_at[record][op_chunks[record] - 1] < 0.0) begin
+      step_until(op_started_at + 2000.0, {what, ": chunks admitted"});
+    end
+    wait_core(DESTINATION_WAIT);
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      if (remote_grant_withhold[record][chunk][0] && engine_header_at[record][chunk][0] >= 0.0) begin
+        fail($sformatf("%s: chunk %0d sent before its partner granted it", what, chunk));
+      end
+      remote_grant_withhold[record][chunk][0] = 1'b0;
+    end
+  endtask
+
+  // NEW RANK IN THE START'S FIRST CYCLES
+  // A done rank takes another RANK and gets no grant before the START. The partner's grants
+  // are queued as one burst at a range of distances from the START write, so that in some try
+  // the first of them reaches the parser in the cycle in which the START arrives in the core,
+  // where it must already be judged against the new RANK. The lanes take 19 to 27 ns to bring
+  // a grant to the parser, depending on how the earlier tests left their buffers, so the range
+  // is wide.
+  // The START rides the next copy of the registers to the core, and the copies repeat every
+  // six hclk cycles. Every START is written at the same point of that cycle, counted from a
+  // rise of dma_rd_ready, so that it reaches the core a fixed time after its write.
+  localparam int COPY_CYCLE = 6;                 // hclk cycles
+  localparam int WINDOW_TRIES = 16;
+  real window_offsets [WINDOW_TRIES] = '{   // ns from the START write to the burst
+    -17.5, -17.0, -16.5, -16.0, -15.5, -15.0, -14.5, -14.0,
+    -13.5, -13.0, -12.5, -12.0, -11.5, -11.0, -10.5, -10.0
+  };
+  logic [11:0] window_ranks [2] = '{12'h6D2, 12'h92D};
+  real read_ready_at = 0.0;
+  bit read_ready_armed = 1'b0;
+
+  always @(posedge dma_rd_ready) begin
+    if (read_ready_armed) begin
+      read_ready_at = $realtime;
+      read_ready_armed = 1'b0;
+    end
+  end
+
+  // A retry at a rank that is idle since a reset and already holds the abandoned attempt's
+  // grants. The retry's grants that reach the table while its START waits must take over.
+  task automatic run_idle_rank_retry();
+    int record;
+    link_item_t entry;
+    string what;
+    what = "retry at an idle rank";
+    reg_expect(REG_STATUS, 32'h7, 32'h0, {what, ": idle since reset"});
+    read_counters(counters);
+    record = next_record();
+    prepare_op(record, "k1_fsum", 8'h41, 8);
+    op_rank[record] = 12'h35C;
+
+    // abandoned attempt
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      entry = remote_item(record, ITEM_GRANT, chunk, 0);
+      entry.op_id = 8'h40;
+      entry.tracked = 1'b0;
+      push_item(entry);
+    end
+    wait_link_quiet(100);
+    wait_hclk(40);
+    check_counters(0, 0, 0, 0, 0, {what, ": abandoned attempt's grants"});
+
+    // retry, its grants around the start
+    program_op(record, 32'd3000, -1);
+    wait_hclk(12);
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      push_remote_grant(record, chunk, 0);
+    end
+    wait_hclk(5);
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_op(record, 10000.0);
+    check_counters(0, 0, 0, 0, 0, what);
+    next_op_id = 8'h42;
+  endtask
+
+  task automatic run_start_window_new_rank();
+    int record;
+    string what;
+    read_ready_armed = 1'b1;
+    start_op("k1_fsum", 2, 0, record);
+    finish_op(record, 10000.0);
+    read_counters(counters);
+    foreach (window_offsets[index]) begin
+      what = $sformatf("new RANK, grants %0.1f ns after the START write", window_offsets[index]);
+      record = next_record();
+      prepare_op(record, "k1_fsum", next_op_id, 2);
+      next_op_id++;
+      op_rank[record] = int'(window_ranks[index % 2]);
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
+          #(2 * COPY_CYCLE * hclk_period + window_offsets[index]);
+          for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+            for (int round = 0; round < op_rounds[record]; round++) begin
+              push_remote_grant(record, chunk, round);
+            end
+          end
+        end
+      join
+      remote_begin(record);
+      finish_op(record, 3000.0);
+      check_counters(0, 0, 0, 0, 0, what);
+    end
+  endtask
+
+  // GRANTS KEPT FOR THE OLD RANK
+  // While an operation runs, the partner of its RANK grants chunks of the next id, and the table
+  // keeps them. The next operation takes another RANK, and its partner grants the even chunks
+  // before the START and the odd ones late. The first early grant of the new destination must
+  // drop the kept grants, so no odd chunk goes out on one of them.
+  int kept_chunks [2] = '{3, 5};
+
+  task automatic run_old_rank_grants_dropped();
+    int running_record;
+    int record;
+    real deadline;
+    link_item_t entry;
+    string what;
+    what = "grants kept for the old RANK";
+    start_op("k1_fsum", 2, 0, running_record);
+    read_counters(counters);
+
+    // next id for the running RANK
+    foreach (kept_chunks[index]) begin
+      entry = remote_item(running_record, ITEM_GRANT, kept_chunks[index], 0);
+      entry.op_id = next_op_id;
+      push_item(entry);
+    end
+    deadline = $realtime + 2000.0;
+    foreach (kept_chunks[index]) begin
+      while (remote_grant_at[running_record][kept_chunks[index]][0] < 0.0) begin
+        step_until(deadline, {what, ": grants of the next id"});
+      end
+    end
+    if (retired_count >= op_chunks[running_record]) begin
+      fail({what, ": not reached, the operation ended before the grants of the next id arrived"});
+    end
+    finish_op(running_record, 10000.0);
+    check_counters(0, 0, 0, 0, 0, {what, ": running operation"});
+
+    // new RANK
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 6);
+    next_op_id++;
+    op_rank[record] = op_rank[running_record] ^ 12'h140;
+    program_op(record, 0, -1);
+    wait_hclk(20);
+    send_early_grants(record, 2, what);
+    for (int chunk = 1; chunk < op_chunks[record]; chunk += 2) begin
+      remote_grant_withhold[record][chunk][0] = 1'b1;
+    end
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    release_withheld_grants(record, what);
+    finish_early(record, what);
+  endtask
+
+  // FIRST EARLY GRANT WITH A BAD CRC
+  // The destination is chosen before the CRC is known, so the bad grant must give the choice
+  // back and leave it to the good grants that follow a few columns later.
+  localparam int BAD_GRANT_GAP = 3;              // idle columns after the bad grant
+
+  task automatic run_bad_first_grant();
+    int record;
+    real deadline;
+    link_item_t entry;
+    string what;
+    what = "bad CRC on the first early grant";
+    start_op("k1_fsum", 2, 0, record);
+    finish_op(record, 10000.0);
+    read_counters(counters);
+    record = next_record();
+    prepare_op(record, "k1_fsum", next_op_id, 4);
+    next_op_id++;
+    op_rank[record] = op_rank[record] ^ 12'h308;
+    program_op(record, 0, -1);
+    wait_hclk(20);
+
+    // bad grant, then the good ones
+    entry = remote_item(record, ITEM_GRANT, 0, 0);
+    entry.inject = INJECT_BAD_CRC;
+    entry.tracked = 1'b0;
+    push_item(entry);
+    wait (link_hold);
+    link_pause = BAD_GRANT_GAP;
+    link_hold = 1'b0;
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      push_remote_grant(record, chunk, 0);
+    end
+    deadline = $realtime + 2000.0;
+    for (int chunk = 0; chunk < op_chunks[record]; chunk++) begin
+      while (remote_grant_at[record][chunk][0] < 0.0) begin
+        step_until(deadline, {what, ": good grants"});
+      end
+    end
+    wait_core(40);
+    wait_hclk(40);
+    check_counters(1, 0, 0, 0, 0, {what, ": grants before the start"});
+    reg_expect(REG_STATUS, 32'h7, 32'h2, {what, ": DONE without ERROR"});
+    reg_expect(REG_ERR_CAUSE, 32'h7F, 32'h0, {what, ": ERR_CAUSE"});
+
+    engine_start(record, 1'b0);
+    remote_begin(record);
+    finish_early(record, what);
+  endtask
+
   // CLAUSE 49 LANES
   // The four lanes are reset while the link changes to blocks with explicit Clause 49 headers,
   // long enough that every block built before goes out during the reset. They must lock,
@@ -4978,6 +5446,15 @@
         "early_grants_judged": run_early_grants_judged();
         "stopped_id_ignored": run_stopped_id_ignored();
         "config_written_while_running": run_config_written_while_running();
+        "start_clear_grants": run_start_clear_grants();
+        "hclk_reset_done_rank": run_hclk_reset_done_rank();
+        "start_lost_to_hclk_reset": run_start_lost_to_hclk_reset();
+        "partners_before_config": run_partners_before_config();
+        "destination_checked_at_start": run_destination_checked_at_start();
+        "idle_rank_retry": run_idle_rank_retry();
+        "start_window_new_rank": run_start_window_new_rank();
+        "old_rank_grants_dropped": run_old_rank_grants_dropped();
+        "bad_first_grant": run_bad_first_grant();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
