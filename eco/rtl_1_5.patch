--- a/rtl/cxe_ahb_regs.sv
+++ b/rtl/cxe_ahb_regs.sv
@@ -60,9 +60,9 @@
 
   // IDENTIFICATION
   // The revision names the release: 0x0001 for releases 1.0 and 1.1, 0x0002 for release 1.2,
-  // 0x0003 for release 1.3 and 0x0004 for release 1.4.
+  // 0x0003 for release 1.3, 0x0004 for release 1.4 and 0x0005 for release 1.5.
   localparam logic [15:0] PART_NUMBER = 16'h5C3E;
-  localparam logic [15:0] REVISION = 16'h0004;
+  localparam logic [15:0] REVISION = 16'h0005;
 
   logic [15:0] revision;
 
--- a/rtl/cxe_engine.sv
+++ b/rtl/cxe_engine.sv
@@ -70,16 +70,19 @@
   logic control_rst_n;     // operation control, timeout, counters, receive status
   logic parser_rst_n;
   logic table_rst_n;
+  logic table_wipe;        // grant table emptied by the parser
   logic scoreboard_rst_n;  // scoreboard, slot allocation, grant sender
   logic issue_rst_n;       // stream issue, round buffer, result steering
   logic merge_rst_n;
   logic framer_rst_n;
   logic host_rst_n;        // host read and write channels
 
+  // The parser also empties the grant table through its reset register (see the parser's
+  // early grant destination).
   always_ff @(posedge clk) begin
     control_rst_n <= rst_n;
     parser_rst_n <= rst_n;
-    table_rst_n <= rst_n;
+    table_rst_n <= rst_n & !table_wipe;
     scoreboard_rst_n <= rst_n;
     issue_rst_n <= rst_n;
     merge_rst_n <= rst_n;
@@ -95,6 +98,10 @@
   logic [CHUNK_BITS-1:0] chunks;
   logic [31:0]           timeout;
   logic                  clear;
+  logic                  start_pending;
+  logic [RANK_BITS-1:0]  pending_rank;
+  logic                  choice_valid;
+  logic [7:0]            choice_id;
   logic                  running;
   logic                  stop;
   logic                  drained;
@@ -122,6 +129,10 @@
     .retire_valid  (retire_valid),
     .error_events  (error_events),
     .clear         (clear),
+    .start_pending (start_pending),
+    .pending_rank  (pending_rank),
+    .choice_valid  (choice_valid),
+    .choice_id     (choice_id),
     .running       (running),
     .stop          (stop),
     .busy          (st_busy),
@@ -164,13 +175,15 @@
     .cfg_rounds     (rounds),
     .cfg_operation  (operation),
     .cfg_op_id      (op_id),
-    .next_rank      (cfg_rank),
-    .next_rounds    (cfg_rounds),
-    .next_operation (cfg_operation),
-    .next_op_id     (cfg_op_id),
     .running        (running),
     .ended          (stop | st_done),
     .stopped        (stop),
+    .start_pending  (start_pending),
+    .start_rank     (pending_rank),
+    .next_rank      (cfg_rank),
+    .choice_valid   (choice_valid),
+    .choice_id      (choice_id),
+    .table_wipe     (table_wipe),
     .col_valid      (col_valid),
     .col_data       (col_data),
     .col_start      (col_start),
--- a/rtl/cxe_operation_control.sv
+++ b/rtl/cxe_operation_control.sv
@@ -27,6 +27,10 @@
   input  logic                  retire_valid,
   input  logic [ERR_CAUSES-1:0] error_events,
   output logic                  clear,
+  output logic                  start_pending,
+  output logic [RANK_BITS-1:0]  pending_rank,
+  input  logic                  choice_valid,
+  input  logic [7:0]            choice_id,
   output logic                  running,
   output logic                  stop,
   output logic                  busy,
@@ -39,9 +43,7 @@
   // START
   // A start is held until the merge lanes are empty and the framer has returned every
   // credit, so no beat of a stopped operation reaches the new one.
-  logic                  start_pending;
   logic                  start_accept;
-  logic [RANK_BITS-1:0]  pending_rank;
   logic [3:0]            pending_rounds;
   logic [1:0]            pending_operation;
   logic [7:0]            pending_op_id;
@@ -72,8 +74,9 @@
     end
   end
 
-  // Until the first start after a reset, the id follows OP_CFG, so that the grant table keeps
-  // the early grants of the first operation rather than take them as older than id 0.
+  // At a rank that has run no operation since its reset, the id takes that of the first early
+  // grant that the parser keeps, and the START's once it is taken. The grant table then keeps
+  // the next operation's grants from its scrub and takes entries of earlier ids as older.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rank <= '0;
@@ -89,8 +92,10 @@
       op_id <= pending_op_id;
       chunks <= pending_chunks;
       timeout <= pending_timeout;
-    end else if (!busy && !done) begin
+    end else if (start_accept && !busy && !done) begin
       op_id <= cfg_op_id;
+    end else if (choice_valid && !busy && !done) begin
+      op_id <= choice_id;
     end
   end
 
--- a/rtl/cxe_parser.sv
+++ b/rtl/cxe_parser.sv
@@ -7,13 +7,15 @@
   input  logic [3:0]   cfg_rounds,
   input  logic [1:0]   cfg_operation,
   input  logic [7:0]   cfg_op_id,
-  input  logic [11:0]  next_rank,
-  input  logic [3:0]   next_rounds,
-  input  logic [1:0]   next_operation,
-  input  logic [7:0]   next_op_id,
   input  logic         running,
   input  logic         ended,
   input  logic         stopped,
+  input  logic         start_pending,
+  input  logic [11:0]  start_rank,
+  input  logic [11:0]  next_rank,
+  output logic         choice_valid,
+  output logic [7:0]   choice_id,
+  output logic         table_wipe,
 
   input  logic         col_valid,
   input  logic [255:0] col_data,
@@ -120,30 +122,20 @@
                              && (col_data[HDR_OPERATION_LSB +: 2] == cfg_operation);
   assign later_fields_match = ranks_match && (round < 4'(MAX_ROUNDS));
 
-  // NEXT OPERATION CHECKS
-  // While no operation runs, a grant is judged against the configuration in the registers,
-  // which is the next operation's, and one of the ended operation's id is ignored. These checks
-  // are registered with the grant's first beat and joined with the others a cycle later, so
-  // that the running operation's checks keep their timing.
-  logic [7:0]  next_ahead;
-  logic [11:0] next_partner;
-  logic        next_current;
-  logic        next_ranks_match;
-  logic        next_current_match;
-  logic        next_later_match;
-  logic        id_ignored;
-
-  assign next_ahead = col_data[HDR_OP_ID_LSB +: 8] - next_op_id;
-  assign next_partner = next_rank ^ (12'd1 << round);
-  assign next_current = (next_ahead == 8'd0);
+  // EARLY GRANT CHECKS
+  // A grant that reaches a rank running no operation belongs to an operation whose RANK and
+  // OP_CFG the core may not have yet. It is held to its own fields: its source must be its
+  // destination's partner at its round. One of the ended operation's id is ignored, and one of an
+  // older id is stale. No id is older at a rank that has run no operation since its reset.
+  logic early_ranks_match;
+  logic id_ignored;
+  logic id_stale_early;
+
+  assign early_ranks_match = (col_data[HDR_SOURCE_LSB +: RANK_BITS]
+                              == (col_data[HDR_DEST_LSB +: RANK_BITS] ^ (12'd1 << round)))
+                          && (round < 4'(MAX_ROUNDS));
   assign id_ignored = ended & id_current;
-
-  assign next_ranks_match = (col_data[HDR_DEST_LSB +: RANK_BITS] == next_rank)
-                         && (col_data[HDR_SOURCE_LSB +: RANK_BITS] == next_partner);
-  assign next_current_match = next_ranks_match
-                           && (round < next_rounds)
-                           && (col_data[HDR_OPERATION_LSB +: 2] == next_operation);
-  assign next_later_match = next_ranks_match && (round < 4'(MAX_ROUNDS));
+  assign id_stale_early = ended & id_older;
 
   // START COLUMN VERDICTS
   logic header_accept;
@@ -308,13 +300,12 @@
 
   // GRANT CHECK
   logic        grant_first;
+  logic        grant_first_running;
   logic        grant_first_older;
   logic        grant_first_ignored;
   logic        grant_first_match;
-  logic        next_first_current;
-  logic        next_first_older;
-  logic        next_first_current_match;
-  logic        next_first_later_match;
+  logic        early_first_stale;
+  logic        early_first_match;
   logic        grant_second;
   logic        grant_second_older;
   logic        grant_second_ignored;
@@ -332,21 +323,106 @@
     end
   end
 
+  // The running operation's checks are used only for a grant whose first beat came while it
+  // ran. Its configuration copy changes at the start's clear, so a grant of that cycle is
+  // judged as an early one.
   always_ff @(posedge clk) begin
+    grant_first_running <= running;
     grant_first_older <= id_older;
     grant_first_ignored <= id_ignored;
     grant_first_match <= id_current ? current_fields_match : later_fields_match;
-    next_first_current <= next_current;
-    next_first_older <= next_ahead[7];
-    next_first_current_match <= next_current_match;
-    next_first_later_match <= next_later_match;
-    grant_second_older <= running ? grant_first_older : next_first_older & !grant_first_ignored;
+    early_first_stale <= id_stale_early;
+    early_first_match <= early_ranks_match;
+    grant_second_older <= grant_first_running ? grant_first_older : early_first_stale;
     grant_second_ignored <= grant_first_ignored;
-    grant_second_match <= running ? grant_first_match
-                                  : next_first_current ? next_first_current_match : next_first_later_match;
     grant_crc <= column_data[GRANT_CRC_LSB +: 32];
   end
 
+  // EARLY GRANT DESTINATION
+  // Every entry of the grant table is kept for one destination. While no operation runs and no
+  // START waits, the first early grant that passes its checks sets it, and the table is emptied
+  // if it differs from the one before. Later early grants must match it. From a START on they
+  // must match its RANK, and the table is emptied if that differs. The table is emptied through
+  // its reset register in the cycle after, which drops the grants still in its pipeline, judged
+  // against the old destination, and keeps those of the next cycle on. The choice is made before
+  // the grant's CRC is known, and a first grant that is not taken (a bad CRC) gives it back two
+  // cycles later.
+  // Every compare with a destination is registered with the grant's column. The destination can
+  // change only by a choice or at a START in between, and the compares with the previous grant's
+  // destination and with the register copy of RANK cover those two cycles.
+  logic [11:0] table_rank;
+  logic        early_seen;
+  logic        start_seen;
+  logic        second_claim;
+  logic        third_claim;
+  logic [11:0] first_dest;
+  logic        first_passes;
+  logic        unclaim;
+  logic        claim;
+  logic        start_first;
+  logic        open;
+  logic        first_dest_is_table;
+  logic        first_dest_is_previous;
+  logic        first_dest_is_start;
+  logic        first_dest_is_next;
+  logic        start_differs_table;
+  logic        start_differs_choice;
+  logic        dest_table_now;
+  logic        dest_start_now;
+
+  always_ff @(posedge clk) begin
+    first_dest_is_table <= (col_data[HDR_DEST_LSB +: RANK_BITS] == table_rank);
+    first_dest_is_previous <= (col_data[HDR_DEST_LSB +: RANK_BITS] == first_dest);
+    first_dest_is_start <= (col_data[HDR_DEST_LSB +: RANK_BITS] == start_rank);
+    first_dest_is_next <= (col_data[HDR_DEST_LSB +: RANK_BITS] == next_rank);
+    start_differs_table <= (next_rank != table_rank);
+    start_differs_choice <= (next_rank != first_dest);
+  end
+
+  assign first_dest = column_data[HDR_DEST_LSB +: RANK_BITS];
+  assign first_passes = grant_first & !grant_first_running & early_first_match & !grant_first_ignored
+                      & !early_first_stale;
+  assign open = !running & !start_pending;
+  assign unclaim = third_claim & !grant_valid;
+  assign claim = first_passes & open & !early_seen;
+  assign start_first = start_pending & !start_seen;
+  assign dest_table_now = second_claim ? first_dest_is_previous : first_dest_is_table;
+  assign dest_start_now = start_first ? first_dest_is_next : first_dest_is_start;
+  assign table_wipe = (claim & !first_dest_is_table)
+                    | (start_first & (second_claim ? start_differs_choice : start_differs_table));
+  assign choice_valid = claim;
+  assign choice_id = column_data[HDR_OP_ID_LSB +: 8];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      table_rank <= '0;
+      early_seen <= 1'b0;
+      start_seen <= 1'b0;
+      second_claim <= 1'b0;
+      third_claim <= 1'b0;
+    end else begin
+      if (start_first) begin
+        table_rank <= start_rank;
+      end else if (claim) begin
+        table_rank <= first_dest;
+      end
+      if (!open || unclaim) begin
+        early_seen <= 1'b0;
+      end else if (claim) begin
+        early_seen <= 1'b1;
+      end
+      start_seen <= start_pending;
+      second_claim <= claim;
+      third_claim <= second_claim;
+    end
+  end
+
+  // An early grant's destination joins its own checks here.
+  always_ff @(posedge clk) begin
+    grant_second_match <= grant_first_running ? grant_first_match
+                        : early_first_match & (start_pending ? dest_start_now : claim | dest_table_now);
+  end
+
   logic [15:0] grant_field_chunk;
   logic [3:0]  grant_field_round;
   logic [7:0]  grant_field_op_id;
