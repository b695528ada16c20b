--- a/rtl/cxe_ahb_regs.sv
+++ b/rtl/cxe_ahb_regs.sv
@@ -60,10 +60,10 @@ module cxe_ahb_regs (
 
   // IDENTIFICATION
   // The revision names the release: 0x0001 for releases 1.0 and 1.1, 0x0002 for release 1.2,
-  // 0x0003 for release 1.3, 0x0004 for release 1.4, 0x0005 for release 1.5 and 0x0006 for release
-  // 1.6.
+  // 0x0003 for release 1.3, 0x0004 for release 1.4, 0x0005 for release 1.5, 0x0006 for release 1.6
+  // and 0x0007 for release 1.7.
   localparam logic [15:0] PART_NUMBER = 16'h5C3E;
-  localparam logic [15:0] REVISION = 16'h0006;
+  localparam logic [15:0] REVISION = 16'h0007;
 
   logic [15:0] revision;
 
--- a/rtl/cxe_engine.sv
+++ b/rtl/cxe_engine.sv
@@ -104,6 +104,7 @@ module cxe_engine
   logic [7:0]            choice_id;
   logic                  running;
   logic                  stop;
+  logic                  start_conflict;
   logic                  drained;
   logic [ERR_CAUSES-1:0] error_events;
   logic                  retire_valid;
@@ -128,6 +129,7 @@ module cxe_engine
     .drained       (drained),
     .retire_valid  (retire_valid),
     .error_events  (error_events),
+    .table_emptying(table_wipe | !table_rst_n),
     .clear         (clear),
     .start_pending (start_pending),
     .pending_rank  (pending_rank),
@@ -135,6 +137,7 @@ module cxe_engine
     .choice_id     (choice_id),
     .running       (running),
     .stop          (stop),
+    .start_conflict(start_conflict),
     .busy          (st_busy),
     .done          (st_done),
     .error         (st_error),
@@ -177,7 +180,7 @@ module cxe_engine
     .cfg_op_id      (op_id),
     .running        (running),
     .ended          (stop | st_done),
-    .stopped        (stop),
+    .stopped        (stop | start_conflict),
     .start_pending  (start_pending),
     .start_rank     (pending_rank),
     .next_rank      (cfg_rank),
@@ -238,7 +241,7 @@ module cxe_engine
     .clk            (clk),
     .rst_n          (table_rst_n),
     .clear          (clear),
-    .stopped        (stop | !st_busy),
+    .stopped        (stop | !st_busy | start_conflict),
     .current_id     (op_id),
     .grant_valid    (grant_valid),
     .grant_chunk    (grant_chunk),
--- a/rtl/cxe_grant_table.sv
+++ b/rtl/cxe_grant_table.sv
@@ -208,7 +208,8 @@ module cxe_grant_table
   assign grant_access = (read_kind == ACCESS_GRANT) & !consume_read;
   // While the operation is stopped, or none is busy (done, or idle since a reset), a grant of
   // another id takes over the entry rather than conflict with it, so that a partner that
-  // restarts first does not lose its grants.
+  // restarts first does not lose its grants. So does one that follows a conflict while a START
+  // waits, because that conflict stops the operation that the START starts.
   assign grant_conflict = grant_access & held_valid & (held_id != read_grant_id) & !held_older & !stopped;
   assign grant_duplicate = grant_access & held_valid & (held_id == read_grant_id);
   assign grant_enter = grant_access & !grant_conflict & !grant_duplicate;
--- a/rtl/cxe_operation_control.sv
+++ b/rtl/cxe_operation_control.sv
@@ -26,6 +26,7 @@ module cxe_operation_control
   input  logic                  drained,
   input  logic                  retire_valid,
   input  logic [ERR_CAUSES-1:0] error_events,
+  input  logic                  table_emptying,
   output logic                  clear,
   output logic                  start_pending,
   output logic [RANK_BITS-1:0]  pending_rank,
@@ -33,6 +34,7 @@ module cxe_operation_control
   input  logic [7:0]            choice_id,
   output logic                  running,
   output logic                  stop,
+  output logic                  start_conflict,
   output logic                  busy,
   output logic                  done,
   output logic                  error,
@@ -100,11 +102,32 @@ module cxe_operation_control
   end
 
   // STATE
+  // While the START waits, the grant table judges grants against the ended operation's id, and a
+  // grant conflict there belongs to the operation that the START starts. The first one is held
+  // until the clear, which starts that operation stopped on it, and from the cycle after it the
+  // parser and the grant table take the window as at a stopped rank. A conflict in the clear's
+  // own cycle is taken there directly. A START that empties the grant table drops the grants
+  // still in its pipeline, which were judged against the old destination, so a conflict in the
+  // two cycles of that wipe stops nothing.
   logic operation_live;
+  logic start_conflict_now;
+  logic start_stopped;
 
   assign operation_live = busy & !start_pending;
   assign running = operation_live & !error;
   assign stop = busy & error;
+  assign start_conflict_now = start_pending & error_events[ERR_GRANT_CONFLICT] & !table_emptying;
+  assign start_stopped = start_conflict | start_conflict_now;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      start_conflict <= 1'b0;
+    end else if (clear) begin
+      start_conflict <= 1'b0;
+    end else if (start_conflict_now) begin
+      start_conflict <= 1'b1;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -118,8 +141,8 @@ module cxe_operation_control
       start_pending <= 1'b0;
       busy <= 1'b1;
       done <= 1'b0;
-      error <= 1'b0;
-      error_cause <= '0;
+      error <= start_stopped;
+      error_cause <= ERR_CAUSES'(start_stopped) << ERR_GRANT_CONFLICT;
       retired <= '0;
     end else begin
       if (start_accept) begin
