--- a/rtl/cxe_ahb_regs.sv
+++ b/rtl/cxe_ahb_regs.sv
@@ -60,9 +60,10 @@
 
   // IDENTIFICATION
   // The revision names the release: 0x0001 for releases 1.0 and 1.1, 0x0002 for release 1.2,
-  // 0x0003 for release 1.3, 0x0004 for release 1.4 and 0x0005 for release 1.5.
+  // 0x0003 for release 1.3, 0x0004 for release 1.4, 0x0005 for release 1.5 and 0x0006 for release
+  // 1.6.
   localparam logic [15:0] PART_NUMBER = 16'h5C3E;
-  localparam logic [15:0] REVISION = 16'h0005;
+  localparam logic [15:0] REVISION = 16'h0006;
 
   logic [15:0] revision;
 
--- a/rtl/cxe_parser.sv
+++ b/rtl/cxe_parser.sv
@@ -310,6 +310,7 @@
   logic        grant_second_older;
   logic        grant_second_ignored;
   logic        grant_second_match;
+  logic        early_other;
   logic [31:0] grant_crc;
   logic        grant_crc_good;
 
@@ -334,23 +335,27 @@
     early_first_stale <= id_stale_early;
     early_first_match <= early_ranks_match;
     grant_second_older <= grant_first_running ? grant_first_older : early_first_stale;
-    grant_second_ignored <= grant_first_ignored;
+    grant_second_ignored <= grant_first_ignored | early_other;
     grant_crc <= column_data[GRANT_CRC_LSB +: 32];
   end
 
   // EARLY GRANT DESTINATION
-  // Every entry of the grant table is kept for one destination. While no operation runs and no
-  // START waits, the first early grant that passes its checks sets it, and the table is emptied
-  // if it differs from the one before. Later early grants must match it. From a START on they
-  // must match its RANK, and the table is emptied if that differs. The table is emptied through
-  // its reset register in the cycle after, which drops the grants still in its pipeline, judged
-  // against the old destination, and keeps those of the next cycle on. The choice is made before
-  // the grant's CRC is known, and a first grant that is not taken (a bad CRC) gives it back two
-  // cycles later.
-  // Every compare with a destination is registered with the grant's column. The destination can
-  // change only by a choice or at a START in between, and the compares with the previous grant's
-  // destination and with the register copy of RANK cover those two cycles.
+  // Every entry of the grant table is kept for one destination, that of the latest operation whose
+  // early grants arrived. While no operation runs and no START waits, the first early grant that
+  // passes its checks chooses it, and so does each one of a later id than the choice. The table is
+  // emptied if the destination differs from the one before. Later early grants of the chosen id
+  // must match it, and those of an older id belong to an operation that this rank will not run,
+  // so they are dropped with no count. From a START on, early grants must match its RANK, and the
+  // table is emptied if that differs. The table is emptied through its reset register in the cycle
+  // after, which drops the grants still in its pipeline, judged against the old destination, and
+  // keeps those of the next cycle on. The choice is made before the grant's CRC is known, and a
+  // grant that is not taken (a bad CRC) gives it back two cycles later, so that the next early
+  // grant chooses again.
+  // Every compare with a destination or with the chosen id is registered with the grant's column.
+  // They can change only by a choice or at a START in between, and the compares with the previous
+  // grant's fields and with the register copy of RANK cover those two cycles.
   logic [11:0] table_rank;
+  logic [7:0]  chosen_id;
   logic        early_seen;
   logic        start_seen;
   logic        second_claim;
@@ -369,6 +374,16 @@
   logic        start_differs_choice;
   logic        dest_table_now;
   logic        dest_start_now;
+  logic [7:0]  first_id;
+  logic [7:0]  previous_id;
+  logic [7:0]  id_ahead_chosen;
+  logic [7:0]  id_ahead_previous;
+  logic        first_id_later_chosen;
+  logic        first_id_is_chosen;
+  logic        first_id_later_previous;
+  logic        first_id_is_previous;
+  logic        id_later_now;
+  logic        id_chosen_now;
 
   always_ff @(posedge clk) begin
     first_dest_is_table <= (col_data[HDR_DEST_LSB +: RANK_BITS] == table_rank);
@@ -379,19 +394,37 @@
     start_differs_choice <= (next_rank != first_dest);
   end
 
+  // Ids 1 to 127 ahead of the choice are later, as for the operation's id. The previous column's
+  // id has a register of its own beside the compares, because the column register's outputs are
+  // loaded far across the parser.
+  assign first_id = column_data[HDR_OP_ID_LSB +: 8];
+  assign id_ahead_chosen = col_data[HDR_OP_ID_LSB +: 8] - chosen_id;
+  assign id_ahead_previous = col_data[HDR_OP_ID_LSB +: 8] - previous_id;
+
+  always_ff @(posedge clk) begin
+    previous_id <= col_data[HDR_OP_ID_LSB +: 8];
+    first_id_later_chosen <= !id_ahead_chosen[7] && (id_ahead_chosen != 8'd0);
+    first_id_is_chosen <= (id_ahead_chosen == 8'd0);
+    first_id_later_previous <= !id_ahead_previous[7] && (id_ahead_previous != 8'd0);
+    first_id_is_previous <= (id_ahead_previous == 8'd0);
+  end
+
   assign first_dest = column_data[HDR_DEST_LSB +: RANK_BITS];
   assign first_passes = grant_first & !grant_first_running & early_first_match & !grant_first_ignored
                       & !early_first_stale;
   assign open = !running & !start_pending;
   assign unclaim = third_claim & !grant_valid;
-  assign claim = first_passes & open & !early_seen;
+  assign id_later_now = second_claim ? first_id_later_previous : first_id_later_chosen;
+  assign id_chosen_now = second_claim ? first_id_is_previous : first_id_is_chosen;
+  assign claim = first_passes & open & (!early_seen | id_later_now);
+  assign early_other = first_passes & open & early_seen & !id_later_now & !id_chosen_now;
   assign start_first = start_pending & !start_seen;
   assign dest_table_now = second_claim ? first_dest_is_previous : first_dest_is_table;
   assign dest_start_now = start_first ? first_dest_is_next : first_dest_is_start;
-  assign table_wipe = (claim & !first_dest_is_table)
+  assign table_wipe = (claim & !dest_table_now)
                     | (start_first & (second_claim ? start_differs_choice : start_differs_table));
   assign choice_valid = claim;
-  assign choice_id = column_data[HDR_OP_ID_LSB +: 8];
+  assign choice_id = first_id;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -417,6 +450,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (claim) begin
+      chosen_id <= first_id;
+    end
+  end
+
   // An early grant's destination joins its own checks here.
   always_ff @(posedge clk) begin
     grant_second_match <= grant_first_running ? grant_first_match
