--- a/rtl/txd_regs.sv
+++ b/rtl/txd_regs.sv
@@ -52,7 +52,7 @@ module txd_regs (
   // ID reads BLOCK_ID with the version byte in bits 7:0, the base-layer stepping in its
   // upper half and the metal stepping of that base in its lower half
   localparam logic [23:0] BLOCK_ID = 24'h54_5844;
-  localparam logic [7:0] VERSION = 8'h40;
+  localparam logic [7:0] VERSION = 8'h41;
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
 
