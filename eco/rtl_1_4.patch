--- a/rtl/cxe_ahb_regs.sv
+++ b/rtl/cxe_ahb_regs.sv
@@ -31,6 +31,8 @@ module cxe_ahb_regs (
   input  logic        status_busy,
   input  logic        status_done,
   input  logic        status_error,
+  input  logic        status_done_toggle,
+  input  logic        status_error_toggle,
   input  logic        status_aligned,
   input  logic [3:0]  status_lane_lock,
   input  logic [15:0] status_retired,
@@ -57,10 +59,10 @@ module cxe_ahb_regs (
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
 
@@ -175,12 +177,19 @@ module cxe_ahb_regs (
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
@@ -194,6 +203,16 @@ module cxe_ahb_regs (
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
@@ -15,6 +15,8 @@ module cxe_cfg_cdc (
   output logic        status_busy,
   output logic        status_done,
   output logic        status_error,
+  output logic        status_done_toggle,   // changes once for the rises of DONE in a snapshot
+  output logic        status_error_toggle,  // changes once for the rises of ERROR in a snapshot
   output logic        status_aligned,
   output logic [3:0]  status_lane_lock,
   output logic [15:0] status_retired,
@@ -191,6 +193,55 @@ module cxe_cfg_cdc (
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
@@ -232,4 +283,14 @@ module cxe_cfg_cdc (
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
@@ -72,7 +72,11 @@ module cxe_elastic_read
 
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
@@ -220,6 +220,7 @@ module cxe_engine
     .clk            (clk),
     .rst_n          (table_rst_n),
     .clear          (clear),
+    .stopped        (stop | !st_busy),
     .current_id     (op_id),
     .grant_valid    (grant_valid),
     .grant_chunk    (grant_chunk),
@@ -314,6 +315,7 @@ module cxe_engine
   );
 
   // SCOREBOARD
+  logic                  grant_waiting;
   logic                  admit_request;
   logic                  admit_done;
   logic [3:0]            admit_record;
@@ -410,6 +412,7 @@ module cxe_engine
     .start_grant_chunk       (start_grant_chunk),
     .start_grant_round       (start_grant_round),
     .start_grant_free        (start_grant_free),
+    .grant_waiting           (grant_waiting),
     .framer_idle             (framer_idle),
     .framer_open             (framer_open),
     .framer_record           (framer_record),
@@ -673,6 +676,11 @@ module cxe_engine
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
@@ -5,6 +5,7 @@ module cxe_grant_table
   input  logic                  clk,
   input  logic                  rst_n,
   input  logic                  clear,
+  input  logic                  stopped,
   input  logic [7:0]            current_id,
 
   // GRANTS FROM THE PARSER
@@ -205,7 +206,10 @@ module cxe_grant_table
 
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
--- a/rtl/cxe_parser.sv
+++ b/rtl/cxe_parser.sv
@@ -134,9 +134,11 @@ module cxe_parser (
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
--- a/rtl/cxe_scoreboard.sv
+++ b/rtl/cxe_scoreboard.sv
@@ -70,6 +70,7 @@ module cxe_scoreboard
   output logic [CHUNK_BITS-1:0] start_grant_chunk,
   output logic [3:0]            start_grant_round,
   input  logic                  start_grant_free,
+  input  logic                  grant_waiting,     // a grant of this rank has not left on tx_data
 
   // FRAMER-BOUND STREAM
   input  logic                  framer_idle,
@@ -610,11 +611,21 @@ module cxe_scoreboard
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
@@ -205,6 +205,8 @@ module sucrose_cxe
   logic                  status_busy;
   logic                  status_done;
   logic                  status_error;
+  logic                  status_done_toggle;
+  logic                  status_error_toggle;
   logic                  status_aligned;
   logic [LANES-1:0]      status_lane_lock;
   logic [CHUNK_BITS-1:0] status_retired;
@@ -240,6 +242,8 @@ module sucrose_cxe
     .status_busy(status_busy),
     .status_done(status_done),
     .status_error(status_error),
+    .status_done_toggle(status_done_toggle),
+    .status_error_toggle(status_error_toggle),
     .status_aligned(status_aligned),
     .status_lane_lock(status_lane_lock),
     .status_retired(status_retired),
@@ -285,6 +289,8 @@ module sucrose_cxe
     .status_busy(status_busy),
     .status_done(status_done),
     .status_error(status_error),
+    .status_done_toggle(status_done_toggle),
+    .status_error_toggle(status_error_toggle),
     .status_aligned(status_aligned),
     .status_lane_lock(status_lane_lock),
     .status_retired(status_retired),
