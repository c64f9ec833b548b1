# RTL change of release 3.1 against release 3.0 (commit ae27601): STATUS bit 3 PROTO_SEEN and version 0x31;
# make eco-rtl applies it to a copy of that commit's RTL and compares the result with rtl/
diff --git a/rtl/txd.sv b/rtl/txd.sv
index 313d2f0..9872037 100644
--- a/rtl/txd.sv
+++ b/rtl/txd.sv
@@ -98,6 +98,7 @@ module txd (
   logic [31:0]  count_wht;
   logic [31:0]  count_none;
   logic [31:0]  count_proto;
+  logic         proto_seen;
 
   // unit status for the clock gates
   logic         input_capture_valid;
@@ -676,6 +677,17 @@ module txd (
   logic regs_wready;
   logic regs_arready;
 
+  // STATUS.PROTO_SEEN follows counter 4: set where it counts, cleared where it clears.
+  // It is clocked by the free-running clock because a metal stepping builds it from a
+  // spare flop, which has no gated clock.
+  always_ff @(posedge clk) begin
+    if (rst_core || count_clear[4]) begin
+      proto_seen <= 1'b0;
+    end else if (proto_error) begin
+      proto_seen <= 1'b1;
+    end
+  end
+
   txd_regs u_regs (
     .clk              (axi_clk),
     .gclk             (gclk_regs),
@@ -719,6 +731,7 @@ module txd (
     .count_none       (count_none),
     .count_proto      (count_proto),
     .count_clear      (count_clear),
+    .proto_seen       (proto_seen),
     .busy             (regs_busy)
   );
 
diff --git a/rtl/txd_regs.sv b/rtl/txd_regs.sv
index c08bed3..32205ba 100644
--- a/rtl/txd_regs.sv
+++ b/rtl/txd_regs.sv
@@ -45,13 +45,14 @@ module txd_regs (
   input  logic [31:0]  count_none,
   input  logic [31:0]  count_proto,
   output logic [4:0]   count_clear,
+  input  logic         proto_seen,
   output logic         busy
 );
 
   // ID reads BLOCK_ID with the version byte in bits 7:0, the base-layer stepping in its
   // upper half and the metal stepping of that base in its lower half
   localparam logic [23:0] BLOCK_ID = 24'h54_5844;
-  localparam logic [7:0] VERSION = 8'h30;
+  localparam logic [7:0] VERSION = 8'h31;
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
 
@@ -239,6 +240,7 @@ module txd_regs (
     status[0] = core_rst;
     status[1] = table_request;
     status[2] = core_stopped && !core_rst;
+    status[3] = proto_seen && !core_rst;
     status[14:8] = core_rst ? 7'd0 : core_slots_used;
   end
 
