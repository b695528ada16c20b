--- a/rtl/cxe_ahb_regs.sv
+++ b/rtl/cxe_ahb_regs.sv
@@ -15,7 +15,7 @@
   output logic        ahb_hreadyout,
   output logic        ahb_hresp,
   output logic [31:0] ahb_hrdata,
-  output logic        irq,
+  output logic        irq_line,
 
   // CONFIGURATION
   output logic        reg_start,
@@ -57,9 +57,10 @@
   localparam logic [5:0] WORD_IRQ_STATUS = 6'h0C;
 
   // IDENTIFICATION
-  // The revision names the release: 0x0001 for releases 1.0 and 1.1, 0x0002 for release 1.2.
+  // The revision names the release: 0x0001 for releases 1.0 and 1.1, 0x0002 for release 1.2 and
+  // 0x0003 for release 1.3.
   localparam logic [15:0] PART_NUMBER = 16'h5C3E;
-  localparam logic [15:0] REVISION = 16'h0002;
+  localparam logic [15:0] REVISION = 16'h0003;
 
   logic [15:0] revision;
 
@@ -114,8 +115,11 @@
     end
   end
 
-  assign ahb_hreadyout = ~error_first;
-  assign ahb_hresp = error_first | error_second;
+  // The reset masks the response at once, because error_first and error_second clear only at
+  // the end of the first reset cycle. The second cycle of a response that began before the reset
+  // is still given, so that no ERROR response is cut to one cycle.
+  assign ahb_hreadyout = ~error_first | ~rst_n;
+  assign ahb_hresp = ((error_first | error_second) & rst_n) | error_second;
 
   // WRITE DECODE
   logic write_ctrl;
@@ -173,6 +177,7 @@
   logic       error_seen;
   logic [1:0] irq_event;
   logic [1:0] irq_status;
+  logic       irq;
 
   assign irq_event[0] = status_valid & status_seen & status_done & ~done_seen;
   assign irq_event[1] = status_valid & status_seen & status_error & ~error_seen;
@@ -204,6 +209,8 @@
     end
   end
 
+  assign irq_line = irq & rst_n;
+
   // READ DATA
   // The read multiplexer works from the registered address in the data phase, so a read right
   // after a write to the same register returns the new value.
--- a/rtl/cxe_engine.sv
+++ b/rtl/cxe_engine.sv
@@ -165,6 +165,7 @@
     .cfg_operation  (operation),
     .cfg_op_id      (op_id),
     .running        (running),
+    .stopped        (stop),
     .col_valid      (col_valid),
     .col_data       (col_data),
     .col_start      (col_start),
--- a/rtl/cxe_parser.sv
+++ b/rtl/cxe_parser.sv
@@ -8,6 +8,7 @@
   input  logic [1:0]   cfg_operation,
   input  logic [7:0]   cfg_op_id,
   input  logic         running,
+  input  logic         stopped,
 
   input  logic         col_valid,
   input  logic [255:0] col_data,
@@ -372,10 +373,12 @@
       early_lane <= {early_lane[0], rx_flush & frame_open};
       early_stale <= {early_stale[0], header_stale};
       late_crc <= trailer_pending & !trailer_good;
-      err_crc <= late_crc | grant_crc_bad;
-      err_unexpected <= early_unexpected[1] | lookup_miss | grant_unexpected;
-      err_truncated <= early_truncated[1];
-      err_lane <= early_lane[1];
+      // Once the operation has stopped on an error, its frames are dropped without a further
+      // error or count.
+      err_crc <= (late_crc | grant_crc_bad) & !stopped;
+      err_unexpected <= (early_unexpected[1] | lookup_miss | grant_unexpected) & !stopped;
+      err_truncated <= early_truncated[1] & !stopped;
+      err_lane <= early_lane[1] & !stopped;
       stale_drop <= early_stale[1] | grant_stale;
     end
   end
--- a/rtl/cxe_scoreboard.sv
+++ b/rtl/cxe_scoreboard.sv
@@ -610,6 +610,11 @@
         if (active[j] && (partner_state[j] == SLOT_EXPECT || partner_state[j] == SLOT_FILLING)) begin
           waiting <= 1'b1;
         end
+        // From its frame's start until it enters the next round, a chunk also waits for the
+        // next round's partner, whose grant it needs to send.
+        if (next_state[j] != SLOT_NONE) begin
+          waiting <= 1'b1;
+        end
       end
     end
   end
--- a/rtl/sucrose_cxe.sv
+++ b/rtl/sucrose_cxe.sv
@@ -228,7 +228,7 @@
     .ahb_hreadyout(ahb_hreadyout),
     .ahb_hresp(ahb_hresp),
     .ahb_hrdata(ahb_hrdata),
-    .irq(irq),
+    .irq_line(irq),
     .reg_start(reg_start),
     .reg_rank(reg_rank),
     .reg_rounds(reg_rounds),
