diff --git a/tb/cxe_tb_pkg.sv b/tb/cxe_tb_pkg.sv
index 0bf6876..1d7c7aa 100644
--- a/tb/cxe_tb_pkg.sv
+++ b/tb/cxe_tb_pkg.sv
@@ -40,7 +40,7 @@ package cxe_tb_pkg;
   localparam logic [7:0] REG_CNT_STALE = 8'h28;
   localparam logic [7:0] REG_CNT_LANE = 8'h2C;
   localparam logic [7:0] REG_IRQ_STATUS = 8'h30;
-  localparam logic [31:0] ID_VALUE = 32'h5C3E_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5C3E_0002;
 
   // ERROR CAUSES
   localparam int CAUSE_CRC = 0;
