--- a/rtl/txd_regs.sv
+++ b/rtl/txd_regs.sv
@@ -52,7 +52,7 @@
   // ID reads BLOCK_ID with the version byte in bits 7:0, the base-layer stepping in its
   // upper half and the metal stepping of that base in its lower half
   localparam logic [23:0] BLOCK_ID = 24'h54_5844;
-  localparam logic [7:0] VERSION = 8'h40;
+  localparam logic [7:0] VERSION = 8'hCF;
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
 
--- a/design.json
+++ b/design.json
@@ -39,9 +39,9 @@
     "data": ["tests/cases"],
     "seconds": 40,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=workload +version=40", "+test=idle +version=40", "+test=burst +version=40", "+test=backpressure +version=40",
-                 "+test=core_reset +version=40", "+test=axi_reset +version=40", "+test=resets +version=40", "+test=regs +version=40",
-                 "+test=tables +version=40", "+test=types +version=40", "+test=errors +version=40", "+test=random +seed=7 +version=40"]
+    "plusargs": ["+test=workload +version=cf", "+test=idle +version=cf", "+test=burst +version=cf", "+test=backpressure +version=cf",
+                 "+test=core_reset +version=cf", "+test=axi_reset +version=cf", "+test=resets +version=cf", "+test=regs +version=cf",
+                 "+test=tables +version=cf", "+test=types +version=cf", "+test=errors +version=cf", "+test=random +seed=7 +version=cf"]
   },
   "spec": "doc/plan.rst",
   "model": "model/txd_model.py",
