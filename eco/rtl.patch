diff --git a/design.json b/design.json
index 8675caf..fb3169c 100644
--- a/design.json
+++ b/design.json
@@ -38,6 +38,7 @@
     "rtl/cxe_slot_alloc.sv",
     "rtl/cxe_stream_issue.sv",
     "rtl/cxe_write_queue.sv",
+    "rtl/cxe_revision.sv",
     "rtl/cxe_ahb_regs.sv",
     "rtl/cxe_cfg_cdc.sv",
     "rtl/sucrose_cxe.sv"
diff --git a/rtl/cxe_ahb_regs.sv b/rtl/cxe_ahb_regs.sv
index 968aa81..b9fcafe 100644
--- a/rtl/cxe_ahb_regs.sv
+++ b/rtl/cxe_ahb_regs.sv
@@ -56,7 +56,18 @@ module cxe_ahb_regs (
   localparam logic [5:0] WORD_CNT_LANE = 6'h0B;
   localparam logic [5:0] WORD_IRQ_STATUS = 6'h0C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5C3E_0001;
+  // IDENTIFICATION
+  // The revision names the release: 0x0001 for releases 1.0 and 1.1, 0x0002 for release 1.2.
+  localparam logic [15:0] PART_NUMBER = 16'h5C3E;
+  localparam logic [15:0] REVISION = 16'h0002;
+
+  logic [15:0] revision;
+
+  cxe_revision #(
+    .VALUE(REVISION)
+  ) u_revision (
+    .revision(revision)
+  );
 
   // ADDRESS PHASE
   logic       address_take;
@@ -200,7 +211,7 @@ module cxe_ahb_regs (
     ahb_hrdata = '0;
     if (data_read) begin
       case (data_word)
-        WORD_ID: ahb_hrdata = ID_VALUE;
+        WORD_ID: ahb_hrdata = {PART_NUMBER, revision};
         WORD_CTRL: ahb_hrdata[2:1] = {irq_error_enable, irq_done_enable};
         WORD_RANK: ahb_hrdata[11:0] = reg_rank;
         WORD_OP_CFG: ahb_hrdata[15:0] = {reg_op_id, 2'b00, reg_operation, reg_rounds};
diff --git a/rtl/cxe_merge_array.sv b/rtl/cxe_merge_array.sv
index 0816e45..c157122 100644
--- a/rtl/cxe_merge_array.sv
+++ b/rtl/cxe_merge_array.sv
@@ -27,11 +27,12 @@ module cxe_merge_array #(
 
   // VALID AND TAG PIPELINE
   logic [MERGE_LATENCY:0] valid_stage;
-  logic [TAG_BITS-1:0]    tag_stage [MERGE_LATENCY+1];
+  logic [TAG_BITS-1:0]    tag_stage [1:MERGE_LATENCY];
 
   assign valid_stage[0] = in_valid;
-  assign tag_stage[0] = in_tag;
 
+  // The tag enters the first stage straight from the input, so that the pipeline's process
+  // alone writes the array.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       valid_stage[MERGE_LATENCY:1] <= '0;
@@ -40,7 +41,8 @@ module cxe_merge_array #(
       end
     end else begin
       valid_stage[MERGE_LATENCY:1] <= valid_stage[MERGE_LATENCY-1:0];
-      for (int s = 1; s <= MERGE_LATENCY; s++) begin
+      tag_stage[1] <= in_tag;
+      for (int s = 2; s <= MERGE_LATENCY; s++) begin
         tag_stage[s] <= tag_stage[s-1];
       end
     end
diff --git a/rtl/cxe_revision.sv b/rtl/cxe_revision.sv
new file mode 100644
index 0000000..9f61a9e
--- /dev/null
+++ b/rtl/cxe_revision.sv
@@ -0,0 +1,25 @@
+// Release revision of the ID register, each bit wired to one of its own two tie cells.
+module cxe_revision #(
+  parameter logic [15:0] VALUE = 16'h0000
+) (
+  output logic [15:0] revision
+);
+
+  // Both cells of a pair stay in the layout, so that a change of metal alone can move a bit to
+  // the other one.
+  for (genvar index = 0; index < 16; index++) begin : g_bit
+    logic high;
+    logic low;
+
+    TIEHIx1_ASAP7_75t_R u_high (
+      .H(high)
+    );
+
+    TIELOx1_ASAP7_75t_R u_low (
+      .L(low)
+    );
+
+    assign revision[index] = VALUE[index] ? high : low;
+  end
+
+endmodule
