--- a/rtl/cxe_ahb_regs.sv
+++ b/rtl/cxe_ahb_regs.sv
@@ -31,6 +31,8 @@
   input  logic        status_busy,
   input  logic        status_done,
   input  logic        status_error,
+  input  logic        status_done_toggle,
+  input  logic        status_error_toggle,
   input  logic        status_aligned,
   input  logic [3:0]  status_lane_lock,
   input  logic [15:0] status_retired,
@@ -57,10 +59,10 @@
   localparam logic [5:0] WORD_IRQ_STATUS = 6'h0C;
 
   // IDENTIFICATION
-  // The revision names the release: 0x0001 for releases 1.0 and 1.1, 0x0002 for release 1.2 and
-  // 0x0003 for release 1.3.
+  // The revision names the release: 0x0001 for releases 1.0 and 1.1, 0x0002 for release 1.2,
+  // 0x0003 for release 1.3 and 0x0004 for release 1.4.
   localparam logic [15:0] PART_NUMBER = 16'h5C3E;
-  localparam logic [15:0] REVISION = 16'h0003;
+  localparam logic [15:0] REVISION = 16'h0004;
 
   logic [15:0] revision;
 
@@ -175,12 +177,19 @@
   logic       status_seen;
   logic       done_seen;
   logic       error_seen;
+  logic       done_toggle_seen;
+  logic       error_toggle_seen;
   logic [1:0] irq_event;
   logic [1:0] irq_status;
   logic       irq;
 
-  assign irq_event[0] = status_valid & status_seen & status_done & ~done_seen;
-  assign irq_event[1] = status_valid & status_seen & status_error & ~error_seen;
+  // A toggle change also marks a rise that the levels alone miss, such as an operation that
+  // stops within a snapshot of its start. A rise that the level edge shows changes its toggle
+  // in the same snapshot, so no rise is taken twice.
+  assign irq_event[0] = status_valid & status_seen
+                      & ((status_done & ~done_seen) | (status_done_toggle ^ done_toggle_seen));
+  assign irq_event[1] = status_valid & status_seen
+                      & ((status_error & ~error_seen) | (status_error_toggle ^ error_toggle_seen));
 
   always_ff @(posedge hclk) begin
     if (!rst_n) begin
@@ -194,6 +203,16 @@
     end
   end
 
+  always_ff @(posedge hclk) begin
+    if (!rst_n) begin
+      done_toggle_seen <= 1'b0;
+      error_toggle_seen <= 1'b0;
+    end else begin
+      done_toggle_seen <= status_done_toggle;
+      error_toggle_seen <= status_error_toggle;
+    end
+  end
+
   // An event in the same cycle as the clearing write wins, so it is never lost.
   always_ff @(posedge hclk) begin
     if (!rst_n) begin
--- a/rtl/cxe_cfg_cdc.sv
+++ b/rtl/cxe_cfg_cdc.sv
@@ -15,6 +15,8 @@
   output logic        status_busy,
   output logic        status_done,
   output logic        status_error,
+  output logic        status_done_toggle,   // changes once for the rises of DONE in a snapshot
+  output logic        status_error_toggle,  // changes once for the rises of ERROR in a snapshot
   output logic        status_aligned,
   output logic [3:0]  status_lane_lock,
   output logic [15:0] status_retired,
@@ -48,7 +50,7 @@
   input  logic [15:0] st_cnt_lane
 );
 
-  localparam int CFG_BITS = 74;
+  localparam int CFG_BITS = 75;
   localparam int STATUS_BITS = 95;
 
   // HANDSHAKE RESETS
@@ -97,8 +99,10 @@
 
   assign rounds_limited = (reg_rounds > 4'd12) ? 4'd12 : reg_rounds;
 
-  // A start written while the previous one is still crossing waits for it.
-  assign cfg_launch = (reg_start | start_pending) & ~cfg_req & ~cfg_ack_hclk;
+  // The registers are copied to the core continuously, so that a grant that arrives before the
+  // start is judged against the operation that software has configured. A start rides on the
+  // next copy.
+  assign cfg_launch = ~cfg_req & ~cfg_ack_hclk;
 
   cxe_sync_bit u_cfg_ack_sync (
     .clk(hclk),
@@ -122,7 +126,8 @@
 
   always_ff @(posedge hclk) begin
     if (cfg_launch) begin
-      cfg_held <= {reg_timeout, reg_chunks, reg_op_id, reg_operation, rounds_limited, reg_rank};
+      cfg_held <= {reg_start | start_pending, reg_timeout, reg_chunks, reg_op_id, reg_operation,
+                   rounds_limited, reg_rank};
     end
   end
 
@@ -146,7 +151,7 @@
       cfg_start <= 1'b0;
     end else begin
       cfg_ack <= cfg_req_core;
-      cfg_start <= cfg_take;
+      cfg_start <= cfg_take & cfg_held[CFG_BITS-1];
     end
   end
 
@@ -155,7 +160,7 @@
     if (!rst_n) begin
       {cfg_timeout, cfg_chunks, cfg_op_id, cfg_operation, cfg_rounds, cfg_rank} <= '0;
     end else if (cfg_take) begin
-      {cfg_timeout, cfg_chunks, cfg_op_id, cfg_operation, cfg_rounds, cfg_rank} <= cfg_held;
+      {cfg_timeout, cfg_chunks, cfg_op_id, cfg_operation, cfg_rounds, cfg_rank} <= cfg_held[CFG_BITS-2:0];
     end
   end
 
@@ -191,6 +196,55 @@
     end
   end
 
+  // STATUS EVENTS
+  // A level can rise and fall again between two snapshots, so each rise of DONE and ERROR waits
+  // in its event flag for the next snapshot, which carries it as a change of that level's
+  // toggle. The toggles change only with a snapshot, so they cross as part of it.
+  logic done_previous;
+  logic error_previous;
+  logic done_rise;
+  logic error_rise;
+  logic done_event;
+  logic error_event;
+  logic done_toggle;
+  logic error_toggle;
+
+  assign done_rise = st_done & ~done_previous;
+  assign error_rise = st_error & ~error_previous;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      done_previous <= 1'b0;
+      error_previous <= 1'b0;
+    end else begin
+      done_previous <= st_done;
+      error_previous <= st_error;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_side_rst_n) begin
+      done_event <= 1'b0;
+      error_event <= 1'b0;
+    end else begin
+      done_event <= (done_event | done_rise) & ~status_launch;
+      error_event <= (error_event | error_rise) & ~status_launch;
+    end
+  end
+
+  // The hclk end can still take a snapshot for a few cycles after this end enters reset, so a
+  // core reset leaves the toggles as they are. They are cleared only once the hclk end is in
+  // reset, or a reset would show there as a change.
+  always_ff @(posedge clk) begin
+    if (!hclk_side_active_core) begin
+      done_toggle <= 1'b0;
+      error_toggle <= 1'b0;
+    end else if (status_launch && core_side_rst_n) begin
+      done_toggle <= done_toggle ^ (done_event | done_rise);
+      error_toggle <= error_toggle ^ (error_event | error_rise);
+    end
+  end
+
   // STATUS CAPTURE
   // Just after its reset the hclk end can still see a request from before it in the
   // synchronizer, so it takes nothing until it has seen the request low.
@@ -232,4 +286,14 @@
     end
   end
 
+  always_ff @(posedge hclk) begin
+    if (!hclk_side_rst_n) begin
+      status_done_toggle <= 1'b0;
+      status_error_toggle <= 1'b0;
+    end else if (status_take) begin
+      status_done_toggle <= done_toggle;
+      status_error_toggle <= error_toggle;
+    end
+  end
+
 endmodule
--- a/rtl/cxe_elastic_read.sv
+++ b/rtl/cxe_elastic_read.sv
@@ -72,7 +72,11 @@
 
   assign lock_lost = running && lock_previous && !lane_locked;
   assign overflowed = running && overflow_sync;
-  assign lane_error = running && (error_sync ^ error_previous);
+  // The count also takes a lost lock, and an error toggle, during the flush handshake. Outside
+  // READ_RUN a toggle counts only once the lane is seen locked, because a core reset restarts
+  // error_previous from zero while the lane keeps its toggle.
+  assign lane_error = ((running || lock_previous) && (error_sync ^ error_previous))
+                   || (lock_previous && !lane_locked);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/cxe_engine.sv
+++ b/rtl/cxe_engine.sv
@@ -164,7 +164,12 @@
     .cfg_rounds     (rounds),
     .cfg_operation  (operation),
     .cfg_op_id      (op_id),
+    .next_rank      (cfg_rank),
+    .next_rounds    (cfg_rounds),
+    .next_operation (cfg_operation),
+    .next_op_id     (cfg_op_id),
     .running        (running),
+    .ended          (stop | st_done),
     .stopped        (stop),
     .col_valid      (col_valid),
     .col_data       (col_data),
@@ -220,6 +225,7 @@
     .clk            (clk),
     .rst_n          (table_rst_n),
     .clear          (clear),
+    .stopped        (stop | !st_busy),
     .current_id     (op_id),
     .grant_valid    (grant_valid),
     .grant_chunk    (grant_chunk),
@@ -314,6 +320,7 @@
   );
 
   // SCOREBOARD
+  logic                  grant_waiting;
   logic                  admit_request;
   logic                  admit_done;
   logic [3:0]            admit_record;
@@ -410,6 +417,7 @@
     .start_grant_chunk       (start_grant_chunk),
     .start_grant_round       (start_grant_round),
     .start_grant_free        (start_grant_free),
+    .grant_waiting           (grant_waiting),
     .framer_idle             (framer_idle),
     .framer_open             (framer_open),
     .framer_record           (framer_record),
@@ -673,6 +681,11 @@
     .tx_last       (tx_last)
   );
 
+  // A grant leaves through the sender's two holding registers, its output register and the
+  // transmit register, where a grant is the only beat with both tx_first and tx_last.
+  assign grant_waiting = !admit_grant_free | !start_grant_free | send_grant_valid
+                       | (framer_tx_valid & tx_first & tx_last);
+
   // HOST DMA
   logic framing_error;
   logic read_port_ready;
--- a/rtl/cxe_grant_table.sv
+++ b/rtl/cxe_grant_table.sv
@@ -5,6 +5,7 @@
   input  logic                  clk,
   input  logic                  rst_n,
   input  logic                  clear,
+  input  logic                  stopped,
   input  logic [7:0]            current_id,
 
   // GRANTS FROM THE PARSER
@@ -205,7 +206,10 @@
 
   assign consume_read = used_valid && read_row == used_row && read_round == used_round;
   assign grant_access = (read_kind == ACCESS_GRANT) & !consume_read;
-  assign grant_conflict = grant_access & held_valid & (held_id != read_grant_id) & !held_older;
+  // While the operation is stopped, or none is busy (done, or idle since a reset), a grant of
+  // another id takes over the entry rather than conflict with it, so that a partner that
+  // restarts first does not lose its grants.
+  assign grant_conflict = grant_access & held_valid & (held_id != read_grant_id) & !held_older & !stopped;
   assign grant_duplicate = grant_access & held_valid & (held_id == read_grant_id);
   assign grant_enter = grant_access & !grant_conflict & !grant_duplicate;
   assign scrub_clear = (read_kind == ACCESS_SCRUB) & held_valid & held_older & !forwarded;
--- a/rtl/cxe_operation_control.sv
+++ b/rtl/cxe_operation_control.sv
@@ -72,6 +72,8 @@
     end
   end
 
+  // Until the first start after a reset, the id follows OP_CFG, so that the grant table keeps
+  // the early grants of the first operation rather than take them as older than id 0.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rank <= '0;
@@ -87,6 +89,8 @@
       op_id <= pending_op_id;
       chunks <= pending_chunks;
       timeout <= pending_timeout;
+    end else if (!busy && !done) begin
+      op_id <= cfg_op_id;
     end
   end
 
--- a/rtl/cxe_parser.sv
+++ b/rtl/cxe_parser.sv
@@ -7,7 +7,12 @@
   input  logic [3:0]   cfg_rounds,
   input  logic [1:0]   cfg_operation,
   input  logic [7:0]   cfg_op_id,
+  input  logic [11:0]  next_rank,
+  input  logic [3:0]   next_rounds,
+  input  logic [1:0]   next_operation,
+  input  logic [7:0]   next_op_id,
   input  logic         running,
+  input  logic         ended,
   input  logic         stopped,
 
   input  logic         col_valid,
@@ -115,6 +120,31 @@
                              && (col_data[HDR_OPERATION_LSB +: 2] == cfg_operation);
   assign later_fields_match = ranks_match && (round < 4'(MAX_ROUNDS));
 
+  // NEXT OPERATION CHECKS
+  // While no operation runs, a grant is judged against the configuration in the registers,
+  // which is the next operation's, and one of the ended operation's id is ignored. These checks
+  // are registered with the grant's first beat and joined with the others a cycle later, so
+  // that the running operation's checks keep their timing.
+  logic [7:0]  next_ahead;
+  logic [11:0] next_partner;
+  logic        next_current;
+  logic        next_ranks_match;
+  logic        next_current_match;
+  logic        next_later_match;
+  logic        id_ignored;
+
+  assign next_ahead = col_data[HDR_OP_ID_LSB +: 8] - next_op_id;
+  assign next_partner = next_rank ^ (12'd1 << round);
+  assign next_current = (next_ahead == 8'd0);
+  assign id_ignored = ended & id_current;
+
+  assign next_ranks_match = (col_data[HDR_DEST_LSB +: RANK_BITS] == next_rank)
+                         && (col_data[HDR_SOURCE_LSB +: RANK_BITS] == next_partner);
+  assign next_current_match = next_ranks_match
+                           && (round < next_rounds)
+                           && (col_data[HDR_OPERATION_LSB +: 2] == next_operation);
+  assign next_later_match = next_ranks_match && (round < 4'(MAX_ROUNDS));
+
   // START COLUMN VERDICTS
   logic header_accept;
   logic header_stale;
@@ -134,9 +164,11 @@
   assign response_taken = response_due & !discard;
   assign lookup_miss = response_taken & !lookup_hit;
 
+  // While the operation is stopped the frame state hunts, so a frame that was open at the stop
+  // cannot be truncated, or lose its lane, inside the next operation. Grants are still checked.
   always_comb begin
     state_next = state;
-    if (rx_flush || mixed_column) begin
+    if (rx_flush || mixed_column || stopped) begin
       state_next = FRAME_HUNT;
     end else if (start_column) begin
       if (header_accept) begin
@@ -279,6 +311,10 @@
   logic        grant_first_older;
   logic        grant_first_ignored;
   logic        grant_first_match;
+  logic        next_first_current;
+  logic        next_first_older;
+  logic        next_first_current_match;
+  logic        next_first_later_match;
   logic        grant_second;
   logic        grant_second_older;
   logic        grant_second_ignored;
@@ -298,11 +334,16 @@
 
   always_ff @(posedge clk) begin
     grant_first_older <= id_older;
-    grant_first_ignored <= id_current & !running;
+    grant_first_ignored <= id_ignored;
     grant_first_match <= id_current ? current_fields_match : later_fields_match;
-    grant_second_older <= grant_first_older;
+    next_first_current <= next_current;
+    next_first_older <= next_ahead[7];
+    next_first_current_match <= next_current_match;
+    next_first_later_match <= next_later_match;
+    grant_second_older <= running ? grant_first_older : next_first_older & !grant_first_ignored;
     grant_second_ignored <= grant_first_ignored;
-    grant_second_match <= grant_first_match;
+    grant_second_match <= running ? grant_first_match
+                                  : next_first_current ? next_first_current_match : next_first_later_match;
     grant_crc <= column_data[GRANT_CRC_LSB +: 32];
   end
 
--- a/rtl/cxe_pkg.sv
+++ b/rtl/cxe_pkg.sv
@@ -20,8 +20,9 @@
   localparam int HOST_BUFFER = 16;
 
   // BLOCK TYPES
-  localparam logic [1:0] SYNC_DATA = 2'b01;
-  localparam logic [1:0] SYNC_CONTROL = 2'b10;
+  // Bit 0 of a block is its first bit on the wire, so a data header (0 then 1) reads as 2'b10.
+  localparam logic [1:0] SYNC_DATA = 2'b10;
+  localparam logic [1:0] SYNC_CONTROL = 2'b01;
   localparam logic [7:0] BLOCK_START = 8'h78;
   localparam logic [7:0] BLOCK_MARKER = 8'h4B;
   localparam logic [7:0] BLOCK_IDLE = 8'h1E;
--- a/rtl/cxe_scoreboard.sv
+++ b/rtl/cxe_scoreboard.sv
@@ -70,6 +70,7 @@
   output logic [CHUNK_BITS-1:0] start_grant_chunk,
   output logic [3:0]            start_grant_round,
   input  logic                  start_grant_free,
+  input  logic                  grant_waiting,     // a grant of this rank has not left on tx_data
 
   // FRAMER-BOUND STREAM
   input  logic                  framer_idle,
@@ -610,11 +611,21 @@
         if (active[j] && (partner_state[j] == SLOT_EXPECT || partner_state[j] == SLOT_FILLING)) begin
           waiting <= 1'b1;
         end
-        // From its frame's start until it enters the next round, a chunk also waits for the
-        // next round's partner, whose grant it needs to send.
-        if (next_state[j] != SLOT_NONE) begin
+        // The next round's partner frame is waited for until it has arrived. A chunk that holds
+        // it waits on this rank alone, for the merge or the transmit port, and is not timed.
+        if (next_state[j] == SLOT_EXPECT || next_state[j] == SLOT_FILLING) begin
           waiting <= 1'b1;
         end
+        // A chunk also waits on the partner whose grant it needs to send its frame.
+        if (needs_grant[j] && !grant_held[j]) begin
+          waiting <= 1'b1;
+        end
+      end
+      // A grant of this rank that waits for the transmit port holds back the partner frame that
+      // it allows, so nothing is timed until it has left. A stall of tx_ready is then never
+      // taken for a partner that stopped.
+      if (grant_waiting) begin
+        waiting <= 1'b0;
       end
     end
   end
--- a/rtl/sucrose_cxe.sv
+++ b/rtl/sucrose_cxe.sv
@@ -205,6 +205,8 @@
   logic                  status_busy;
   logic                  status_done;
   logic                  status_error;
+  logic                  status_done_toggle;
+  logic                  status_error_toggle;
   logic                  status_aligned;
   logic [LANES-1:0]      status_lane_lock;
   logic [CHUNK_BITS-1:0] status_retired;
@@ -240,6 +242,8 @@
     .status_busy(status_busy),
     .status_done(status_done),
     .status_error(status_error),
+    .status_done_toggle(status_done_toggle),
+    .status_error_toggle(status_error_toggle),
     .status_aligned(status_aligned),
     .status_lane_lock(status_lane_lock),
     .status_retired(status_retired),
@@ -285,6 +289,8 @@
     .status_busy(status_busy),
     .status_done(status_done),
     .status_error(status_error),
+    .status_done_toggle(status_done_toggle),
+    .status_error_toggle(status_error_toggle),
     .status_aligned(status_aligned),
     .status_lane_lock(status_lane_lock),
     .status_retired(status_retired),
